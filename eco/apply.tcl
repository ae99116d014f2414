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

proc add_cell {name master anchor} {
    global block added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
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
        set inverter [add_cell eco1_d_inverter_$d_count sg13g2_inv_1 $register]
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
        set inverter [add_cell eco1_q_inverter_$q_count sg13g2_inv_1 [[lindex $true_loads 0] getInst]]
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

# each new cell starts at the register that it feeds, or else at the driver of its first input
set anchors {}
foreach change $eco_register_inputs {
    dict set anchors [lindex $change 3] [find_inst [lindex $change 0]]
}
foreach cell $eco_cells {
    lassign $cell name master inputs output
    if {[dict exists $anchors $name]} {
        set anchor [dict get $anchors $name]
    } else {
        lassign [lindex $inputs 0] pin kind source
        set anchor [expr {$kind eq "pin" ? [find_inst $source] : [[[$block findBTerm $source] getNet] getITerms]}]
        if {$kind ne "pin"} { set anchor [[lindex $anchor 0] getInst] }
    }
    set inst [add_cell $name $master $anchor]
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
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
foreach name $removed_logic { puts "eco: removed $name, which drove nothing" }

# new cells near their first connection, every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
global_connect

# only the nets whose pins changed lose their wires
set rerouted {}
dict for {name signature} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
write_db $build/5_2_eco.odb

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
puts $report "nets_rerouted [llength $rerouted]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_logic { puts $report "removed $name" }
foreach name [lsort $rerouted] { puts $report "rerouted $name" }
close $report
puts "eco: [llength $added] cells added, [llength $removed_logic] removed, $resized resized, $moved moved, [llength $rerouted] nets rerouted"
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} { exit 1 }
