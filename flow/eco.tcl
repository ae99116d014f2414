source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/5_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc time_routed {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return [dict create \
        setup_violations [sta::endpoint_violation_count max] \
        hold_violations [sta::endpoint_violation_count min] \
        setup_wns_ns_slow [format %.3f [sta::worst_slack -scene slow -max]] \
        hold_wns_ns_slow [format %.3f [sta::worst_slack -scene slow -min]] \
        hold_wns_ns_fast [format %.3f [sta::worst_slack -scene fast -min]]]
}

proc negative {figures} {
    expr {[dict get $figures setup_wns_ns_slow] < 0 || [dict get $figures hold_wns_ns_slow] < 0 ||
        [dict get $figures hold_wns_ns_fast] < 0}
}

# Sign-off extracts the fast corner with less wire capacitance than these nominal rules, and
# a write-data path into an SRAM with +0.002 ns of hold here missed by 0.071 ns there, so
# 0.073 ns apart. Hold slack under this guard is therefore repaired as if it missed.
set hold_guard 0.08

proc short {figures} {
    global hold_guard
    expr {[dict get $figures setup_wns_ns_slow] < 0 || [dict get $figures hold_wns_ns_slow] < $hold_guard ||
        [dict get $figures hold_wns_ns_fast] < $hold_guard}
}

proc write_report {lines} {
    global reports
    set report [open $reports/eco.txt w]
    foreach line $lines { puts $report $line }
    close $report
}

# timing on the routed wires
set before [time_routed $build/5_2_eco_before.spef]
set report {}
dict for {name value} $before { lappend report "${name}_before $value" }

# Without a negative slack the routed database is copied, not written again, because a
# database written back after extraction differs from the one read. The copy is streamed,
# since a file copy would keep the source's time and make would run this stage again.
if {![short $before]} {
    set source [open $build/5_route.odb rb]
    set target [open $build/5_2_eco.odb wb]
    fcopy $source $target
    close $source
    close $target
    write_report [linsert $report 0 "result unchanged, no endpoint has negative slack or hold under the guard, 5_2_eco.odb is a copy of 5_route.odb"]
    puts "eco: no endpoint has negative slack or hold under the guard, the routed database is kept as it is"
    exit 0
}

proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $terms]
    }
    return $signatures
}

# cells and connections before the repair
set nets_before [net_signatures $block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair, sizing first
# The setup moves are listed so that no buffer is taken out and no pins are swapped, and
# only the cells that the repair adds or resizes, with their nets, change.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
if {[dict get $before setup_wns_ns_slow] < 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,buffer,clone,split
}

# Hold is repaired only when an end misses or lies under the guard, and after the setup
# repair has sized its cells. A hold repair run as a matter of course would pad every end
# that the route left between zero and the margin, which took 174 buffers on this layout.
if {[sta::worst_slack -scene slow -min] < $hold_guard || [sta::worst_slack -scene fast -min] < $hold_guard} {
    repair_timing -hold -hold_margin $hold_margin
}

# legalize the new and resized cells only
set added 0
set resized 0
set moved 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
        continue
    }
    lassign [dict get $masters_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {$location ne [$inst getLocation]} { incr moved }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# reroute the nets whose pins changed or moved
set rerouted 0
dict for {name signature} [net_signatures $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
write_db $build/5_2_eco.odb

# timing after the repair
set after [time_routed $build/5_2_eco_after.spef]
set result "result repaired"
if {[negative $after]} {
    set result "result incomplete, slack is still negative after the repair"
} elseif {[short $after]} {
    set result "result incomplete, hold is still under the guard after the repair"
}
lappend report "cells_added $added" "cells_resized $resized" "cells_removed $removed" "cells_moved $moved" \
    "nets_rerouted $rerouted" "route_violations $violations" "antenna_violations $antennas"
dict for {name value} $after { lappend report "${name}_after $value" }
write_report [linsert $report 0 $result]
puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets rerouted"
puts "eco: $violations routing violations, $antennas antenna violations, $result"
if {$violations || $antennas} { exit 1 }
