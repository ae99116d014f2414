source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/5_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc time_routed {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_corner_spefs $spef
    return [dict create \
        setup_violations [sta::endpoint_violation_count max] \
        hold_violations [sta::endpoint_violation_count min] \
        setup_wns_ns_slow [format %.3f [sta::worst_slack -scene slow -max]] \
        hold_wns_ns_slow [format %.3f [sta::worst_slack -scene slow -min]] \
        hold_wns_ns_fast [format %.3f [sta::worst_slack -scene fast -min]]]
}

proc negative {figures} {
    global eco_hold_floor
    expr {[dict get $figures setup_wns_ns_slow] < 0 || [dict get $figures hold_wns_ns_slow] < $eco_hold_floor ||
        [dict get $figures hold_wns_ns_fast] < $eco_hold_floor}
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

# clock insertion on the routed wires
# The root chains were sized on placement estimates, which run 0.1 to 0.2 ns above the
# routed arrivals. Each chain is trimmed at its port until the middle of its clock's
# routed spread lies within trim_tolerance of the middle of the insertion window.
proc spread_ends {clock} {
    set times [lmap {pin edges} [clock_arrivals $clock slow] { expr {[tcl::mathop::+ {*}$edges] / 2.0} }]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc spread_middle {clock} {
    return [expr {[tcl::mathop::+ {*}[spread_ends $clock]] / 2.0}]
}

# the tolerance that also keeps both ends of the clock's spread the end margin inside the
# window, less 5 ps for the change from estimates to extraction of the trimmed nets
proc clock_tolerance {clock} {
    global trim_tolerance insertion_window insertion_end_margin
    lassign [spread_ends $clock] earliest latest
    set room [expr {([lindex $insertion_window 1] - [lindex $insertion_window 0] - 2 * $insertion_end_margin - ($latest - $earliest)) / 2.0 - 0.005}]
    return [expr {max(0.005, min($trim_tolerance, $room))}]
}

# SRAM clock branches on the routed wires
# Each macro's clock should arrive read_clock_lead before the latest of its own capture
# registers, within sram_trim_tolerance. The gated branches of the lanes and of the write
# data can land later than the capture registers, so an aim taken from the latest register
# of the block would move the macros later and take the difference off the read path. The
# aim is kept within the window less its two end margins of the latest register, so that
# the root trim can still put the whole spread inside the window.
proc sram_chain {sram} {
    set stages {}
    set net [[$sram findITerm A_CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sram_clock* [[$iterm getInst] getName]]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    return $stages
}

# each macro's clock arrival, the latest arrival of its capture registers and the latest
# register of the block
proc sram_arrivals {} {
    set arrivals {}
    set captures {}
    set latest 0.0
    dict for {pin edges} [clock_arrivals clk slow] {
        set time [expr {[tcl::mathop::+ {*}$edges] / 2.0}]
        if {[string match */A_CLK $pin]} {
            dict set arrivals [file dirname $pin] $time
            continue
        }
        if {![string match */A_BIST_CLK $pin]} { set latest [expr {max($latest, $time)}] }
        if {[regexp {^(.*)\.(?:forward|back|center)_(north|south)\[[0-9]+\][^/]*/CLK$} $pin -> bank side]} {
            set sram $bank.u_$side.u_sram
            if {![dict exists $captures $sram] || [dict get $captures $sram] < $time} { dict set captures $sram $time }
        }
    }
    return [list $arrivals $captures $latest]
}

proc sram_aim {captures latest sram} {
    global read_clock_lead insertion_window insertion_end_margin sram_floor_margin
    lassign $insertion_window earliest last
    set floor [expr {$latest - ($last - $earliest - 2 * $insertion_end_margin) + $sram_floor_margin}]
    return [expr {max($floor, [dict get $captures $sram] - $read_clock_lead)}]
}

proc sram_gap {sram} {
    lassign [sram_arrivals] arrivals captures latest
    return [expr {[sram_aim $captures $latest $sram] - [dict get $arrivals $sram]}]
}

set sram_gaps {}
lassign [sram_arrivals] arrivals captures latest
if {[dict size $arrivals] != 8 || [dict size $captures] != 8} {
    error "eco: found [dict size $arrivals] SRAM clock pins and capture registers of [dict size $captures] macros, not 8"
}
dict for {sram arrival} $arrivals {
    dict set sram_gaps $sram [expr {[sram_aim $captures $latest $sram] - $arrival}]
    lappend report [format "sram_capture_latest_ns %s %.3f" $sram [dict get $captures $sram]]
}
set needs_sram_trim 0
dict for {sram gap} $sram_gaps {
    lappend report [format "sram_clock_gap_before_ns %s %.3f" $sram $gap]
    if {$gap > 0 || $gap < -$sram_trim_tolerance} { set needs_sram_trim 1 }
}

set trim_aim [expr {([lindex $insertion_window 0] + [lindex $insertion_window 1]) / 2.0}]
set gaps {}
set tolerances {}
set needs_trim 0
foreach clock {clk hclk} {
    set gap [expr {$trim_aim - [spread_middle $clock]}]
    dict set gaps $clock $gap
    dict set tolerances $clock [clock_tolerance $clock]
    lappend report [format "%s_root_gap_before_ns %.3f" $clock $gap]
    lappend report [format "%s_root_tolerance_ns %.3f" $clock [dict get $tolerances $clock]]
    if {abs($gap) > [dict get $tolerances $clock]} { set needs_trim 1 }
}

# Without a miss or a root to trim, the routed database is copied, not written
# again, because a database written back after extraction differs from the one read. The
# copy is streamed, since a file copy would keep the source's time and make would run this
# stage again.
if {![negative $before] && !$needs_trim && !$needs_sram_trim} {
    set source [open $build/5_route.odb rb]
    set target [open $build/5_2_eco.odb wb]
    fcopy $source $target
    close $source
    close $target
    write_report [linsert $report 0 "result unchanged, no endpoint misses and no root needs trimming, 5_2_eco.odb is a copy of 5_route.odb"]
    puts "eco: no endpoint misses and no root needs trimming, the routed database is kept as it is"
    exit 0
}

# repair, sizing first
# The setup moves are listed so that no buffer is taken out and no pins are swapped, and
# only the cells that the repair adds or resizes, with their nets, change.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# root trim
# A stage is added at the port, or the stage at the port is removed, or one stage of the
# chain is changed to another buffer of the ladder, and each change is kept only if it
# brings the middle closer to the aim. Adding or removing a stage moves the middle by about
# 0.1 ns, a change of a buffer's drive by 10 to 40 ps.
proc port_stage {clock} {
    global block
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ${clock}_root_delay* [$inst getName]]} { return $inst }
    }
    return ""
}

proc root_changes {clock gap} {
    global root_ladder block root_buffers
    set stage [port_stage $clock]
    if {$stage eq ""} { error "eco: the $clock port drives no root stage" }
    set master [[$stage getMaster] getName]
    if {$gap > 0} {
        set changes [list [list add [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]]]
    } else {
        set changes [expr {$master in $root_ladder ? [list [list remove]] : {}}]
    }
    # stages are named by their place in the chain, which a removal and its undo keep
    # A buffer of the chain is swapped for another buffer, and a delay cell for another delay
    # cell, which moves the middle by 0.1 to 0.3 ns where a buffer moves it by 10 to 40 ps.
    set delay_cells [lsearch -all -inline -glob $root_ladder sg13g2_dlygate*]
    set swaps {}
    set index 0
    foreach inst [chain_stages $clock] {
        set current [[$inst getMaster] getName]
        foreach family [list $root_buffers $delay_cells] {
            if {$current ni $family} continue
            foreach cell $family {
                if {$cell ne $current} { lappend swaps [list swap $cell $index] }
            }
        }
        incr index
    }
    return [concat $swaps $changes]
}

# the root stages from the port down to the tree
proc chain_stages {clock} {
    set stages {}
    set stage [port_stage $clock]
    while {$stage ne ""} {
        lappend stages $stage
        set next ""
        foreach iterm [[[$stage findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $stage && [string match ${clock}_root_delay* [$inst getName]]} { set next $inst }
        }
        set stage $next
    }
    return $stages
}

proc apply_root_change {clock change} {
    global block
    lassign $change kind cell
    set stage [port_stage $clock]
    switch $kind {
        add {
            set inst [insert_buffer -net [[[$block findBTerm $clock] getNet] getName] -buffer_cell $cell \
                -location [lmap value [$stage getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }] \
                -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
            set_dont_touch [$inst getName]
            return [list remove]
        }
        remove {
            # remove_buffers keeps a buffer that a port drives, so the stage is taken out by hand
            set master [[$stage getMaster] getName]
            set input [[$stage findITerm A] getNet]
            set output [[$stage findITerm X] getNet]
            $stage setDoNotTouch false
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {$load eq $stage} continue
                set kept [$load isDoNotTouch]
                $load setDoNotTouch false
                $iterm disconnect
                $iterm connect $input
                $load setDoNotTouch $kept
            }
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output
            return [list add $master]
        }
        swap {
            # root stages are dont_touch, which bars the swap
            set stage [lindex [chain_stages $clock] [lindex $change 2]]
            set master [[$stage getMaster] getName]
            set kept [$stage isDoNotTouch]
            $stage setDoNotTouch false
            replace_cell [$stage getName] $cell
            $stage setDoNotTouch $kept
            return [list swap $master [lindex $change 2]]
        }
    }
}


# SRAM branch trim
# A gap above zero means the macro's clock is too early. Each change of one stage of its
# chain to another cell of the SRAM ladder, the driver kept strong for a sharp edge, or a
# stage added or removed ahead of the driver, is tried, and the change that brings the
# arrival into the band from the aim to sram_trim_tolerance before it is kept.
proc sram_changes {sram} {
    global sram_ladder sram_drivers
    set stages [sram_chain $sram]
    set changes {}
    set index 0
    foreach stage $stages {
        set current [[$stage getMaster] getName]
        foreach cell [expr {$index == 0 ? $sram_drivers : $sram_ladder}] {
            if {$cell ne $current} { lappend changes [list swap $index $cell] }
        }
        incr index
    }
    foreach cell $sram_ladder { lappend changes [list add $cell] }
    if {[llength $stages] > 1} { lappend changes [list remove] }
    return $changes
}

proc apply_sram_change {sram change} {
    set stages [sram_chain $sram]
    set driver [lindex $stages 0]
    lassign $change kind first
    switch $kind {
        swap {
            set stage [lindex $stages $first]
            set master [[$stage getMaster] getName]
            $stage setDoNotTouch false
            replace_cell [$stage getName] [lindex $change 2]
            $stage setDoNotTouch true
            return [list swap $first $master]
        }
        add {
            set location [lmap value [$driver getLocation] { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]
            $driver setDoNotTouch false
            set inst [insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $first -location $location \
                -buffer_name sram_clock_delay -net_name sram_clock_delay]
            $driver setDoNotTouch true
            $inst setDoNotTouch true
            return [list remove]
        }
        remove {
            # the stage just ahead of the driver
            set stage [lindex $stages 1]
            set master [[$stage getMaster] getName]
            set input [[$stage findITerm A] getNet]
            set output [[$stage findITerm X] getNet]
            set iterm [$driver findITerm A]
            $driver setDoNotTouch false
            $iterm disconnect
            $iterm connect $input
            $driver setDoNotTouch true
            $stage setDoNotTouch false
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output
            return [list add $master]
        }
    }
}

proc sram_miss {gap} {
    global sram_trim_tolerance
    if {$gap > 0} { return $gap }
    return [expr {max(0.0, -$gap - $sram_trim_tolerance)}]
}

# SRAM branches to their aims, one change at a time, each the best of those tried
proc trim_srams {} {
    global block
    set trims {}
    lassign [sram_arrivals] arrivals captures latest
    dict for {sram arrival} $arrivals {
        set gap [expr {[sram_aim $captures $latest $sram] - $arrival}]
        set inst [$block findInst $sram]
        while {[sram_miss $gap] > 0} {
            set best ""
            foreach change [sram_changes $inst] {
                set undo [apply_sram_change $inst $change]
                set trial [sram_gap $sram]
                if {[sram_miss $trial] < [sram_miss $gap] && ($best eq "" || [sram_miss $trial] < [sram_miss [lindex $best 1]] ||
                    ([sram_miss $trial] == [sram_miss [lindex $best 1]] && abs($trial) < abs([lindex $best 1])))} {
                    set best [list $change $trial]
                }
                apply_sram_change $inst $undo
            }
            if {$best eq ""} break
            apply_sram_change $inst [lindex $best 0]
            set gap [lindex $best 1]
            lappend trims "$sram [lindex $best 0]"
            puts [format "eco: %s clock %s, %.3f ns from the aim on estimates" $sram [lindex $best 0] $gap]
        }
    }
    return $trims
}

set sram_trims [trim_srams]

# the root aim and tolerance once the SRAM branches are set
# Each clock's chain is trimmed until the middle of its spread lies within its tolerance of
# the aim, one change at a time, each the best of those tried.
proc trim_roots {} {
    global trim_aim
    set trims {}
    foreach clock {clk hclk} {
        set gap [expr {$trim_aim - [spread_middle $clock]}]
        set tolerance [clock_tolerance $clock]
        while {abs($gap) > $tolerance} {
            set best ""
            foreach change [root_changes $clock $gap] {
                set undo [apply_root_change $clock $change]
                set trial [expr {$trim_aim - [spread_middle $clock]}]
                if {abs($trial) < abs($gap) && ($best eq "" || abs($trial) < abs([lindex $best 1]))} {
                    set best [list $change $trial]
                }
                apply_root_change $clock $undo
            }
            if {$best eq ""} break
            apply_root_change $clock [lindex $best 0]
            set gap [lindex $best 1]
            lappend trims "$clock [lindex $best 0]"
            puts [format "eco: %s root %s, %.3f ns from the aim on estimates" $clock [lindex $best 0] $gap]
        }
    }
    return $trims
}

set trims [trim_roots]

if {[sta::worst_slack -scene slow -max] < $eco_setup_floor} {
    repair_timing -setup -setup_margin $eco_setup_floor -sequence sizeup
    repair_timing -setup -setup_margin $eco_setup_floor -sequence sizeup,buffer,clone,split
}

# Hold is repaired only at ends under the floor, to the floor, and after the setup repair
# has sized their cells. A repair to the placement's margin of 0.1 ns would pad every end
# that the route left under it, which took 174 buffers on this layout.
if {[sta::worst_slack -scene slow -min] < $eco_hold_floor || [sta::worst_slack -scene fast -min] < $eco_hold_floor} {
    repair_hold $eco_hold_floor
} else {
    hold_buffers_to_delay_cells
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

# root trims on the routed wires
# The resized root stages and the repair's new cells are routed only after the trim, and the
# routed tree came out 0.03 to 0.08 ns from the trim's estimate (the estimate of a changed
# root net leaves out most of its vias). Where that takes a clock's middle outside its
# tolerance, the chain is trimmed again on the new extraction and its nets are routed again,
# until the middle lies within the tolerance or no change brings it closer.
set late_trims {}
for {set round 1} {$round <= $routed_trim_rounds} {incr round} {
    set outside 0
    foreach clock {clk hclk} {
        set gap [expr {$trim_aim - [spread_middle $clock]}]
        lappend report [format "%s_root_gap_routed_round_%d_ns %.3f" $clock $round $gap]
        if {abs($gap) > [clock_tolerance $clock]} { set outside 1 }
    }
    lassign [sram_arrivals] arrivals captures latest
    dict for {sram arrival} $arrivals {
        set gap [expr {[sram_aim $captures $latest $sram] - $arrival}]
        lappend report [format "sram_clock_gap_routed_round_%d_ns %s %.3f" $round $sram $gap]
        if {[sram_miss $gap] > 0} { set outside 1 }
    }
    if {!$outside} break
    set nets_routed [net_signatures $block]
    set masters_routed {}
    foreach inst [$block getInsts] { dict set masters_routed [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    set round_trims [concat [lmap trim [trim_srams] { list sram $trim }] [trim_roots]]
    foreach trim $round_trims { lappend late_trims "round $round [join $trim]" }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_routed $name] || [dict get $masters_routed $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect
    dict for {name signature} [net_signatures $block] {
        if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] eq $signature} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
    if {![llength $round_trims]} break
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    set violations [route_violations $reports/eco_drc.rpt]
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    write_db $build/5_2_eco.odb
    set after [time_routed $build/5_2_eco_after.spef]
}
set result "result repaired"
if {[negative $after]} { set result "result incomplete, an endpoint still misses after the repair" }
lappend report "cells_added $added" "cells_resized $resized" "cells_removed $removed" "cells_moved $moved" \
    "nets_rerouted $rerouted" "route_violations $violations" "antenna_violations $antennas"
foreach trim $sram_trims { lappend report "sram_trim $trim" }
foreach trim $trims { lappend report "root_trim $trim" }
foreach trim $late_trims { lappend report "root_trim_routed $trim" }
dict for {sram arrival} [lindex [sram_arrivals] 0] {
    lappend report [format "sram_clock_gap_after_ns %s %.3f" $sram [sram_gap $sram]]
}
dict for {name value} $after { lappend report "${name}_after $value" }
foreach clock {clk hclk} {
    lappend report [format "%s_root_gap_after_ns %.3f" $clock [expr {$trim_aim - [spread_middle $clock]}]]
}
write_report [linsert $report 0 $result]
puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets rerouted"
puts "eco: $violations routing violations, $antennas antenna violations, $result"
if {$violations || $antennas} { exit 1 }
