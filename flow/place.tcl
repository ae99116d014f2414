source [file dirname [info script]]/settings.tcl
open_design $build/2_4_pdn.odb
set_routing_layers -signal $signal_layers

# a buffer at every port, which later repairs keep
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# A tie cell for each tied input, placed beside it. Merged, the ties of far-apart registers'
# unused resets became buffered nets across the band, and one reached 2.517 ns of slew at
# sign-off against 2.507 ns.
repair_tie_fanout -separation $tie_separation

# read-data capture registers in a strip along their macro's pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach inst [$block getInsts] {
    if {![regexp {^u_line_buffer\.u_bank([0-3])\.(back|center|forward)_(north|south)\\\[\d+\\\]\$_DFF_P_$} \
            [$inst getName] -> bank kind side]} continue
    dict lappend strips "u_line_buffer.u_bank$bank.u_$side.u_sram" $inst
}
if {[dict size $strips] != 8} { error "place: capture registers found for [dict size $strips] macros, not 8" }
dict for {name members} $strips {
    if {[llength $members] != 192} { error "place: $name has [llength $members] capture registers, not 192" }
    set box [[$block findInst $name] getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    set depth [expr {round($capture_strip * $dbu)}]
    if {[[$block findInst $name] getOrient] eq "MX"} {
        set low [expr {[$box yMax] + $halo}]
        set high [expr {$low + $depth}]
    } else {
        set high [expr {[$box yMin] - $halo}]
        set low [expr {$high - $depth}]
    }
    set region [odb::dbRegion_create $block capture_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region capture_$name]
    foreach inst $members { $group addInst $inst }
}

# cascade port registers, with the repeaters from their pins, in a strip along their own edge
set cascade [dict create west {} east {}]
set low inf
set high -inf
foreach bterm [$block getBTerms] {
    if {![regexp {^(west|east)_} [$bterm getName] -> edge]} continue
    lassign [port_registers $bterm] registers repeaters
    if {[llength $registers] != 1 || ![string match u_cascade.* [[lindex $registers 0] getName]]} {
        error "place: [$bterm getName] has [llength $registers] registers, not one in u_cascade"
    }
    dict lappend cascade $edge {*}$registers {*}$repeaters
    set box [$bterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
}
set core [$block getCoreArea]
set width [expr {round($cascade_strip * $dbu)}]
set low [expr {$low - $width}]
set high [expr {$high + $width}]
set halo [expr {round($sram_halo * $dbu)}]
dict for {edge members} $cascade {
    if {$edge eq "west"} {
        set left [$core xMin]
        set right [expr {$left + $width}]
    } else {
        set right [$core xMax]
        set left [expr {$right - $width}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        if {$left < [$box xMax] + $halo && $right > [$box xMin] - $halo
                && $low < [$box yMax] + $halo && $high > [$box yMin] - $halo} {
            error "place: the $edge cascade strip reaches into the halo of [$inst getName]"
        }
    }
    set region [odb::dbRegion_create $block cascade_$edge]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $low $right $high
    set group [odb::dbGroup_create $region cascade_$edge]
    foreach inst $members { $group addInst $inst }
    puts "place: [llength $members] cascade cells in the $edge strip"
}

# The placer judges routes with the shares that the global router holds back, so that it
# makes room where the router will be short; without them it saw the band's busiest gcells
# below capacity, and global routing left 18 gcell edges over the adjusted capacity.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The strip holds each register on its edge, not beside its own pin: the placer drew one east
# register 49 um below its pin and 55 um in from it, 100.8 um in all. A register farther than
# cascade_pull from its pin is moved to the pin's row, keeping its place across the strip,
# and legalized again.
set pulled 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(west|east)_} [$bterm getName]]} continue
    set register [lindex [lindex [port_registers $bterm] 0] 0]
    set pin [$bterm getBBox]
    set box [$register getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) +
        abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $dbu}]
    if {$distance <= $cascade_pull} continue
    $register setLocation [$box xMin] [expr {$pin_y - ([$box yMax] - [$box yMin]) / 2}]
    puts [format "place: %s moved to the row of %s, %.1f um from it before" [$register getName] [$bterm getName] $distance]
    incr pulled
}
if {$pulled} {
    detailed_placement
    check_placement
}

# timing at the slow corner, with derates and uncertainty, on placed wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/place_setup.txt
report_checks -path_delay max -format end -group_path_count 50 > $reports/place_setup_ends.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -path_group clk -group_path_count 20 -digits 3 \
    > $reports/place_setup_registers.txt
set summary [open $reports/place_timing.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $summary
report_path_causes $reports/place_failing.tsv

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
