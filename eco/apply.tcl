source [file dirname [info script]]/../flow/settings.tcl
set release $::env(RELEASE_DIR)
source $::env(ECO_PATCH)
set ::clock_tree_built 1
open_corners $release/6_final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports

# ECO 3 is metal-only: every cell of release 5.2's final layout, fill included, stays where it
# is, and the patch only connects spare cells that release 5.2 placed. The changed nets are
# routed on release 5.2's signal layers, which stay below TopVia1, so TopVia1 to TopMetal2, the
# pins and the grid above Metal5 stay as they are.
set eco_top_layer Metal5
set_routing_layers -signal Metal2-$eco_top_layer

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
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

# the database escapes brackets in names, the chain list does not
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc location_um {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance_um {a b} {
    lassign [location_um $a] ax ay
    lassign [location_um $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc wire_layers {wire} {
    set layers {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict set layers [$via getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# cells, places and connections of the release
set nets_before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# spare inputs are on their group's tie nets; a used spare takes its signals from them
proc signal_net {signal} {
    global block
    lassign $signal kind name pin
    if {$kind eq "port"} { return [[$block findBTerm $name] getNet] }
    set iterm [[find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
    return $net
}

proc tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_c\d+_r\d+_low_\d+$} [$net getName]]}
}

set used {}
set register_names {}
foreach entry $eco_new_registers {
    lassign $entry spare base
    dict set register_names $spare $base
}

# Spares and their tie nets are kept from the flow's repairs by dont_touch, which a used
# spare and the ties it leaves give up.
proc release_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [tie_net $net]} { $net setDoNotTouch 0 }
    }
}

# every used spare first gets its output net, so that spares can read each other
foreach cell $eco_cells {
    lassign $cell name inputs output
    set inst [find_inst $name]
    if {![string match spare_* $name]} { error "eco: $name is no spare cell" }
    release_spare $inst
    set out [$inst findITerm $output]
    if {[$out getNet] ne "NULL"} { error "eco: spare $name already drives [[$out getNet] getName]" }
    # a new register's output net takes the register's name, with its brackets escaped as the
    # database keeps them, so that netlists write it as one name
    set net_name [expr {[dict exists $register_names $name] ? [string map {[ \\[ ] \\]} [dict get $register_names $name]] : "eco3_$name"}]
    $out connect [odb::dbNet_create $block $net_name]
    lappend used $inst
}
foreach cell $eco_cells {
    lassign $cell name inputs output
    set inst [find_inst $name]
    foreach input $inputs {
        set iterm [$inst findITerm [lindex $input 0]]
        if {![tie_net [$iterm getNet]]} { error "eco: input [lindex $input 0] of spare $name is not on a tie" }
        $iterm disconnect
        $iterm connect [signal_net [lrange $input 1 end]]
    }
    puts "eco: spare $name ([[$inst getMaster] getName]) joined"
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

# nearest spare tie net to a cell, with room for one more load
proc nearest_tie {inst} {
    global block spare_tie_fanout
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {![tie_net $net]} continue
        if {[llength [$net getITerms]] > $spare_tie_fanout} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set distance [distance_um $inst [$iterm getInst]]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no spare tie with room near [$inst getName]" }
    return $best
}

# logic that the patch leaves driving nothing stays in place: its output net goes and its inputs
# are tied low, so that nothing floats and the masks of its layers stay as they are
set dead_cells {}
set removed_nets {}
set removed_layers {}
while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend stale [$iterm getNet]
        $iterm disconnect
        $iterm connect [nearest_tie $inst]
    }
    $driver disconnect
    lappend dead_cells [$inst getName]
    lappend removed_nets [$net getName]
    set wire [$net getWire]
    dict set removed_layers [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_layers $wire]}]
    odb::dbNet_destroy $net
}
foreach name $dead_cells { puts "eco: $name drives nothing now; its inputs are tied low" }

# the new register: clock, scan chain and scan enable
# Its clock comes from the nearest leaf of clk's tree that no clock gate feeds and that has
# room for one more sink, and it joins the scan chain between two flip-flops of that leaf, the
# pair for which the detour is least.
proc ungated_clk_leaf {net} {
    # follows the net's drivers up to the clk port through buffers, inverters and delay cells only
    while {1} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}

set chains {}
set chain_of {}
set channel [open $release/reports/scan_chains.txt]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
foreach line $chain_lines {
    if {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain $name
        dict set chain_of $name [list $chain $position]
    }
}

set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name base
    set flop [find_inst $name]
    set clock [$flop findITerm CLK]
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [$iterm getInst]
            } else {
                set sinks {}
                set driver ""
                break
            }
        }
        if {$driver eq "" || ![llength $sinks]} continue
        if {[llength $sinks] >= $tree_cluster_size} continue
        if {![ungated_clk_leaf $net]} continue
        # only leaves whose sinks are chained flip-flops of clk's chains can take the new flop
        set chained 0
        foreach sink $sinks { if {[dict exists $chain_of [plain_name $sink]]} { incr chained } }
        if {$chained < 1} continue
        foreach sink [concat $sinks [list [$driver getInst]]] {
            set distance [distance_um $flop $sink]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no leaf of clk's tree with room near $name" }
    if {![tie_net [$clock getNet]]} { error "eco: clock of spare $name is not on a tie" }
    $clock disconnect
    $clock connect $best
    puts [format "eco: %s clocked from leaf %s, %.1f um away" $name [$best getName] $best_distance]

    # the link of a chain, among the flip-flops of that leaf, with the least detour
    set best_link ""
    set best_detour 1e12
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![dict exists $chain_of [plain_name $sink]] || $sink eq $flop} continue
        lassign [dict get $chain_of [plain_name $sink]] chain position
        set members [dict get $chains $chain]
        foreach {before after} [list [expr {$position - 1}] $position $position [expr {$position + 1}]] {
            if {$before < 0 || $after >= [llength $members]} continue
            set first [find_inst [lindex $members $before]]
            set second [find_inst [lindex $members $after]]
            set detour [expr {[distance_um $first $flop] + [distance_um $flop $second] - [distance_um $first $second]}]
            if {$detour < $best_detour} {
                set best_detour $detour
                set best_link [list $chain $before $after]
            }
        }
    }
    if {$best_link eq ""} { error "eco: no chain link on the leaf of $name" }
    lassign $best_link chain before after
    set members [dict get $chains $chain]
    set first [find_inst [lindex $members $before]]
    set second [find_inst [lindex $members $after]]
    set scan_in [$second findITerm SCD]
    set scan_net [$scan_in getNet]
    foreach pin {SCD SCE} {
        if {![tie_net [[$flop findITerm $pin] getNet]]} { error "eco: $pin of spare $name is not on a tie" }
        [$flop findITerm $pin] disconnect
    }
    [$flop findITerm SCD] connect $scan_net
    [$flop findITerm SCE] connect [[$second findITerm SCE] getNet]
    $scan_in disconnect
    $scan_in connect [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert $members $after $name]
    puts [format "eco: %s stitched into chain %d between %s and %s, %.1f um of detour" $name $chain \
        [$first getName] [$second getName] $best_detour]
    lappend new_flops $name
}

# tie nets that lost every load go, with their ties' outputs left open as on any spare
foreach net [$block getNets] {
    if {![tie_net $net]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads} continue
    foreach iterm [$net getITerms] { $iterm disconnect }
    lappend removed_nets [$net getName]
    set wire [$net getWire]
    dict set removed_layers [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_layers $wire]}]
    odb::dbNet_destroy $net
}

# nets whose pins changed lose their wires, and only they are routed again
# With ECO_PLAN_ONLY set, the stage stops here and writes the plan's figures: the nets to be
# routed again, with the layers that their release wires take, and the removed nets.
set rerouted {}
set plan [open $reports/eco_plan.txt w]
dict for {name signature} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    set wire [[$block findNet $name] getWire]
    set layers [expr {$wire eq "NULL" ? "new" : [wire_layers $wire]}]
    puts $plan "route $name $layers"
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
foreach name $removed_nets { puts $plan "removed_net $name [dict get $removed_layers $name]" }
puts $plan "nets_rerouted [expr {[llength $rerouted] + [llength $removed_nets]}]"
close $plan
puts "eco: [llength $rerouted] nets to route: [lsort $rerouted]"
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    puts "eco: plan only, written to $reports/eco_plan.txt"
    exit 0
}

global_connect
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $eco_top_layer -verbose 1
set violations [route_violations $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
write_db $build/5_2_eco.odb

# the release's floorplan record, which the ECO keeps, for the floorplan check
file copy -force $release/reports/floorplan.txt $reports/floorplan.txt

# the scan chains with the new flip-flop
set channel [open $reports/scan_chains.txt w]
foreach line $chain_lines {
    if {[string match "#*" $line]} { puts $channel $line }
}
dict for {chain members} $chains {
    foreach line $chain_lines {
        if {[regexp "^chain $chain (\\S+) \\d+ " $line -> clock]} {
            puts $channel "chain $chain $clock [llength $members] [lindex $members 0] [lindex $members end]"
        }
    }
}
dict for {chain members} $chains {
    set position 0
    foreach name $members {
        puts $channel "flop $chain $position $name"
        incr position
    }
}
close $channel

# timing through the used spares on extracted wires, at the corners' capacitance as the flow
# times them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_after.spef
read_corner_spefs $build/5_2_eco_after.spef
set paths [open $reports/eco_paths.txt w]
proc through_slack {pin delay scene} {
    set found [find_timing_paths -through $pin -path_delay $delay -scene $scene]
    if {![llength $found]} { return "none" }
    return [format %.3f [get_property [lindex $found 0] slack]]
}
foreach inst $used {
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [[$term getMTerm] getName] : [continue]} }] 0]
    set pin [get_pins [$inst getName]/$output]
    puts $paths "[$inst getName] setup_slow [through_slack $pin max slow] hold_slow [through_slack $pin min slow]\
        hold_fast [through_slack $pin min fast]"
}
close $paths

# record: every cell of the release in its place with its master, and what the patch touched
set added 0
set moved 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { incr added; continue }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set report [open $reports/eco_patch.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "spares_used [llength $used]"
puts $report "cells_left_dead [llength $dead_cells]"
puts $report "nets_rerouted [expr {[llength $rerouted] + [llength $removed_nets]}]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
foreach inst $used { puts $report "used [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
foreach name $new_flops { puts $report "new_register $name" }
foreach name $dead_cells { puts $report "dead $name" }
foreach name [lsort $rerouted] { puts $report "rerouted $name" }
foreach name [lsort $removed_nets] { puts $report "removed_net $name" }
close $report
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $used] spares used,\
    [llength $dead_cells] left dead, [llength $rerouted] nets rerouted and [llength $removed_nets] removed"
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas || $added || $removed || $resized || $moved} { exit 1 }
