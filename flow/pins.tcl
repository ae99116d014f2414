source [file dirname [info script]]/settings.tcl
open_design $build/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# the central gap between the west and east macro columns
set gap_left -inf
set gap_right inf
set band_bottom -inf
set band_top inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {$right < $die_width / 2} { set gap_left [expr {max($gap_left, $right)}] }
    if {$left > $die_width / 2} { set gap_right [expr {min($gap_right, $left)}] }
    if {[$inst getOrient] eq "MX"} {
        set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
    } else {
        set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
    }
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# a row of pins along the north or south edge, at its own pitch
proc place_row {names edge first pitch} {
    global pin_layer_vertical die_height
    set x $first
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# the first pin's place for a row that starts near first and stays within the gap
# on the vertical tracks, so that the router does not move a pin over a halo
proc fit_row {count first pitch} {
    global gap_left gap_right sram_halo track_pitch_x
    set low [expr {ceil(($gap_left + $sram_halo) / $track_pitch_x - 1e-6) * $track_pitch_x}]
    set high [expr {floor(($gap_right - $sram_halo - ($count - 1) * $pitch) / $track_pitch_x + 1e-6) * $track_pitch_x}]
    if {$high < $low} { error "pins: $count pins do not fit the central gap" }
    set first [expr {round($first / $track_pitch_x) * $track_pitch_x}]
    return [expr {min(max($first, $low), $high)}]
}

# north: pixel input west of the clocks, AHB-Lite east of them
set pixel [ports {pix_valid pix_ready pix_sof pix_eol pix_data[*]}]
set control [ports {scan_in[*] scan_en test_mode rst_n clk hclk ahb_hresetn}]
set ahb [ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock
    ahb_hready ahb_hreadyout ahb_hresp ahb_haddr[*] ahb_hwdata[*] ahb_hrdata[*]}]
set center [expr {($gap_left + $gap_right) / 2}]
set north [concat $pixel $control $ahb]
set first [expr {$center - ([llength $pixel] + [llength $control] / 2.0) * $pin_pitch_north}]
place_row $north north [fit_row [llength $north] $first $pin_pitch_north] $pin_pitch_north

# south: differences, then the scan outputs
set south [ports {diff_valid diff_sof diff_eol diff_data[*] scan_out[*]}]
set first [expr {$center - ([llength $south] - 1) * $pin_pitch_south / 2}]
place_row $south south [fit_row [llength $south] $first $pin_pitch_south] $pin_pitch_south

# west and east: each cascade input at the height and on the layer of its east partner
set cascade [ports {east_row_sync[*] east_count_valid east_count_tag[*] east_count[*]}]
set y [expr {($band_bottom + $band_top) / 2 - ([llength $cascade] - 1) * $cascade_pitch / 2.0}]
foreach east $cascade {
    regsub {^east_} $east west_ west
    if {![llength [get_ports $west]]} { error "pins: $east has no west partner" }
    place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
    place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $cascade_pitch}]
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "pins: no place for [join $unplaced]" }

write_db $build/2_3_pins.odb
