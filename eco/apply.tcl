source [file dirname [info script]]/../flow/settings.tcl
set release $::env(RELEASE_DIR)
source $::env(ECO_PATCH)
set ::clock_tree_built 1
open_corners $release/6_final.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
file mkdir $reports

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc is_delay {inst} {
    expr {[is_buffer $inst] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]}
}

proc net_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $terms]
    }
    return $signatures
}

# cells and connections of release 1.0
set nets_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# fill comes out and goes back in the finishing stage, so new cells find room
remove_fillers
global_route -start_incremental

set inverted {}
foreach name $eco_inverted_registers { dict set inverted [[find_inst $name] getName] 1 }
set added {}

proc add_cell {name master} {
    global block added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# registers whose reset value changes
# Each is kept inverted, as synthesis keeps a register that resets to 1: an inverter in front
# of D, and one behind Q for every load that reads its true value. The scan chain and the D
# input of another such register read Q as it is.
proc source_register {net} {
    global inverted
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[is_delay $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[dict exists $inverted [$driver getName]]} { return [$driver getName] }
        return ""
    }
}

proc reads_inverted {iterm} {
    global inverted
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    expr {$pin eq "SCD" || ($pin eq "D" && [dict exists $inverted [$inst getName]])}
}

# A buffer whose loads all read the true value moves behind the inverter with them.
proc reads_inverted_below {buffer} {
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_delay $load] ? [reads_inverted_below $load] : [reads_inverted $iterm]} { return 1 }
    }
    return 0
}

set d_count 0
set q_count 0
foreach name [dict keys $inverted] {
    set register [find_inst $name]

    set data [$register findITerm D]
    if {[source_register [$data getNet]] eq ""} {
        set inverter [add_cell eco1_d_inverter_$d_count sg13g2_inv_1]
        set net [new_net eco1_d_inverted_$d_count]
        [$inverter findITerm A] connect [$data getNet]
        $data disconnect
        $data connect $net
        [$inverter findITerm Y] connect $net
        puts "eco: $name D through [$inverter getName]"
        incr d_count
    }

    set tree [list [[$register findITerm Q] getNet]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        set net [lindex $tree $index]
        if {[llength [$net getBTerms]]} { error "eco: $name drives a port through [$net getName]" }
        set true_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_delay $load] && [reads_inverted_below $load]} {
                lappend tree [[$load findITerm X] getNet]
            } elseif {![reads_inverted $iterm]} {
                lappend true_loads $iterm
            }
        }
        if {![llength $true_loads]} continue
        set inverter [add_cell eco1_q_inverter_$q_count sg13g2_inv_1]
        set true_net [new_net eco1_q_true_$q_count]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $true_net
        foreach iterm $true_loads {
            $iterm disconnect
            $iterm connect $true_net
        }
        puts "eco: $name, [llength $true_loads] loads of [$net getName] through [$inverter getName]"
        incr q_count
    }
}

# new next-state logic
proc signal_net {signal} {
    global block
    lassign $signal kind name pin
    if {$kind eq "port"} { return [[$block findBTerm $name] getNet] }
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
    return $net
}

foreach cell $eco_cells {
    lassign $cell name master inputs output
    set inst [add_cell $name $master]
    [$inst findITerm $output] connect [new_net ${name}_out]
    foreach input $inputs {
        [$inst findITerm [lindex $input 0]] connect [signal_net [lrange $input 1 end]]
    }
}

set stale {}
foreach change $eco_register_inputs {
    lassign $change name pin kind source source_pin
    set iterm [[find_inst $name] findITerm $pin]
    lappend stale [$iterm getNet]
    $iterm disconnect
    $iterm connect [signal_net [list $kind $source $source_pin]]
    puts "eco: $name $pin from $source"
}

# sweep the logic that no longer drives anything
set removed_logic {}
set removed_nets {}
while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stale [$iterm getNet] }
    }
    lappend removed_logic [$driver getName]
    lappend removed_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
foreach name $removed_logic { puts "eco: removed $name, which drove nothing" }

# nets whose pins changed lose their wires, and only they are routed again
set rerouted {}
dict for {name signature} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}

# placement of the new cells
# Each new cell takes the free sites nearest to the middle of the pins that it connects,
# where no wire of another net runs on Metal1 or Metal2 over it, so that the router reaches
# its pins without moving a wire that the patch does not change. Every other cell stays.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupied {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

set wire_boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lappend wire_boxes [list $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a0 a1 b0 b1} { expr {$a0 < $b1 && $b0 < $a1} }

proc site_free {y x0 x1} {
    global occupied
    if {![dict exists $occupied $y]} { return 1 }
    foreach span [dict get $occupied $y] {
        if {[overlaps $x0 $x1 {*}$span]} { return 0 }
    }
    return 1
}

proc wires_over {x0 y0 x1 y1} {
    global wire_boxes
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach entry $wire_boxes {
        lassign $entry wire wx0 wy0 wx1 wy1
        if {![overlaps $x0 $x1 $wx0 $wx1] || ![overlaps $y0 $y1 $wy0 $wy1]} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {Metal1 Metal2}} continue
            if {[overlaps $x0 $x1 [$shape xMin] [$shape xMax]] && [overlaps $y0 $y1 [$shape yMin] [$shape yMax]]} {
                return 1
            }
        }
    }
    return 0
}

proc pin_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The search covers 40 rows and 300 sites either way; a wire-free spot within that was
# always found on this layout.
foreach inst $added {
    lassign [pin_middle $inst] x y
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y + $row_height / 2 - $y) > 40 * $row_height} continue
        set sites [$row getSiteCount]
        set first [expr {max(0, ($x - $row_x) / $site_width - 300)}]
        set last [expr {min($sites - $width / $site_width, ($x - $row_x) / $site_width + 300)}]
        for {set site $first} {$site <= $last} {incr site} {
            set left [expr {$row_x + $site * $site_width}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
            lappend candidates [list $distance $left $row_y [$row getOrient]]
        }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance left bottom orient
        set right [expr {$left + $width}]
        if {![site_free $bottom $left $right]} continue
        if {[wires_over [expr {$left - $site_width}] $bottom [expr {$right + $site_width}] [expr {$bottom + $row_height}]]} continue
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        dict lappend occupied $bottom [list $left $right]
        set placed 1
        break
    }
    if {!$placed} { error "eco: no free sites without wires near [$inst getName]" }
    puts [format "eco: %s placed at %.2f %.2f, %.1f um from the middle of its pins" [$inst getName] \
        [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] [expr {$distance / 1000.0}]]
}
check_placement
global_connect

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
write_db $build/5_2_eco.odb

# timing through the new cells on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set paths [open $reports/eco_paths.txt w]
proc through_slack {pin delay scene} {
    set found [find_timing_paths -through $pin -path_delay $delay -scene $scene]
    if {![llength $found]} { return "none" }
    return [format %.3f [get_property [lindex $found 0] slack]]
}
foreach inst $added {
    set output [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    set pin [get_pins [$inst getName]/$output]
    puts $paths "[$inst getName] setup_slow [through_slack $pin max slow] hold_slow [through_slack $pin min slow]\
        hold_fast [through_slack $pin min fast]"
}
close $paths

# the release's scan chains, whose flops keep their names and places
file copy -force $release/reports/scan_chains.txt $reports/scan_chains.txt

# record
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    lassign [dict get $masters_before $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set report [open $reports/eco_patch.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed_logic]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [expr {[llength $rerouted] + [llength $removed_nets]}]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_logic { puts $report "removed $name" }
foreach name [lsort $rerouted] { puts $report "rerouted $name" }
foreach name [lsort $removed_nets] { puts $report "removed_net $name" }
close $report
puts "eco: [llength $added] cells added, [llength $removed_logic] removed, $resized resized, $moved moved, [llength $rerouted] nets rerouted and [llength $removed_nets] removed"
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} { exit 1 }
