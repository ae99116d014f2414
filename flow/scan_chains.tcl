source [file dirname [info script]]/settings.tcl
open_design $build/3_1_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

# flip-flops by clock
# Registers behind the clock gates of clk are found through the gates, so they join the
# chains of clk.
proc scan_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm SCD] eq "NULL"} { error "scan: [$inst getName] is no scan flip-flop" }
        lappend flops $inst
    }
    return $flops
}
set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]

set clock_of {}
foreach inst $core_flops { dict set clock_of [$inst getName] clk }
foreach inst $fabric_flops {
    if {[dict exists $clock_of [$inst getName]]} { error "scan: [$inst getName] is clocked by clk and hclk" }
    dict set clock_of [$inst getName] hclk
}
# spare flip-flops, whose clocks are tied, stay out of the chains
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $clock_of [$inst getName]]} { error "scan: spare [$inst getName] is clocked" }
        continue
    }
    if {[$inst findITerm SCD] eq "NULL" && ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {![dict exists $clock_of [$inst getName]]} { error "scan: [$inst getName] is on neither clock" }
}

# order within a chain
# A chain runs out along the north half of its flops from the side nearest the die's
# middle and back along the south half, so that both of its ends lie near the central
# pins. Columns of flops are walked up and down in turn.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc walk_columns {points inner outward} {
    global scan_column_width dbu
    set width [expr {$scan_column_width * $dbu}]
    set columns {}
    foreach point $points {
        lassign $point inst x y
        dict lappend columns [expr {int(abs($x - $inner) / $width)}] [list $inst $y]
    }
    set order [lsort -integer [dict keys $columns]]
    if {!$outward} { set order [lreverse $order] }
    set down 1
    set walk {}
    foreach column $order {
        set sorted [lsort -integer -index 1 [dict get $columns $column]]
        if {$down} { set sorted [lreverse $sorted] }
        foreach item $sorted { lappend walk [lindex $item 0] }
        set down [expr {!$down}]
    }
    return $walk
}

proc order_chain {flops} {
    global middle
    set points {}
    set sum 0.0
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend points [list $inst $x $y]
        set sum [expr {$sum + $x}]
    }
    set xs [lmap point $points { lindex $point 1 }]
    if {$sum / [llength $points] < $middle} {
        set inner [tcl::mathfunc::max {*}$xs]
    } else {
        set inner [tcl::mathfunc::min {*}$xs]
    }
    set by_height [lsort -integer -index 2 $points]
    set half [expr {[llength $by_height] / 2}]
    set south [lrange $by_height 0 [expr {$half - 1}]]
    set north [lrange $by_height $half end]
    return [concat [walk_columns $north $inner 1] [walk_columns $south $inner 0]]
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a
# port unsynchronized: such a flop trades places with the one before it.
proc keep_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position > 0 && [string match *first_stage* [[lindex $chain $position] getName]]} {
        incr position -1
    }
    if {$position == $last} { return $chain }
    if {$position == 0} { error "scan: a chain holds only synchronizer first stages" }
    set flop [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    return [linsert $chain end $flop]
}

# eight chains of clk by column of the die, one of hclk
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 0] }]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set flops [lmap item [lrange $by_x $first $last] { lindex $item 0 }]
    lappend chains [list clk [keep_off_end [order_chain $flops]]]
}
lappend chains [list hclk [keep_off_end [order_chain $fabric_flops]]]

# stitching
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set buffer_master [$db findMaster $scan_port_buffer]
set index 0
foreach entry $chains {
    lassign $entry clock flops
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        rewire [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # the scan output's tie and buffer give way to a buffer from the last flop
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
            set loads [llength [$net getBTerms]]
            foreach term [$net getITerms] { incr loads [$term isInputSignal] }
            if {$loads} continue
            foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $net
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    dict set summary $index [list $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    dict set order $index $flops
    incr index
}

# a buffer at each scan input, as at every other port
set core_top [[$block getCoreArea] yMax]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    insert_buffer -net "scan_in\[$index\]" -buffer_cell $scan_port_buffer \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double($core_top) / $dbu}]] \
        -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}
global_connect

# long scan nets and the scan outputs get repeaters, then all is legal again
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# scan_en must reach its loads through a tree of buffers
set nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend loads $term }
        }
        if {[llength $loads] > 8} { error "scan: [$net getName] of the scan_en tree drives [llength $loads] pins" }
        foreach term $loads {
            if {![regexp {^sg13g2_(buf|inv)_} [[[$term getInst] getMaster] getName]]} continue
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
    incr depth
}
puts "scan: scan_en tree of $depth levels"

set report [open $reports/scan_chains.txt w]
puts $report "# chain clock length first_flop last_flop, then each chain's flops from scan_in to scan_out"
dict for {index entry} $summary {
    puts $report "chain $index [string map {\\ {}} [join $entry { }]]"
}
dict for {index flops} $order {
    set position 0
    foreach inst $flops {
        puts $report "flop $index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $report

write_db $build/4_1_scan.odb
