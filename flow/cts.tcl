source [file dirname [info script]]/settings.tcl
open_corners $build/4_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SRAM clock pins leave the tree builder
# Each macro's clock is later taken from the leaf that clocks its own capture registers'
# clock gates, so the read path shares the tree down to that leaf.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# trees from the north pins
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size {*}[clock_tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc middle_arrival {clock} {
    set times [lmap {pin edges} [clock_arrivals $clock slow] { expr {[tcl::mathop::+ {*}$edges] / 2.0} }]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# designed delay at the root
# A tree across this die reaches its sinks after 0.3 to 1.5 ns, short of the insertion
# delay that the chip balances eight copies to. A chain below each clock pin makes up the
# difference: a buffer that drives the tree, then delay cells and buffers ahead of it,
# each added while it still fits the gap between the target and the middle of the sinks'
# spread, and a last buffer while that gap is more than half of its delay.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_top - 2 * $row_height}]]
    set cell $root_driver
    set stage 0
    while {$cell ne ""} {
        set inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
        set_dont_touch [$inst getName]
        estimate_parasitics -placement
        set gap [expr {$insertion_target - [middle_arrival $clock]}]
        puts [format "cts: %s root stage %d %s, %.3f ns short of the target" $clock $stage $cell $gap]
        set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : $gap > 0.045 ? "sg13g2_buf_2" : ""}]
        incr stage
    }
}
detailed_placement

# SRAM clock branches
# A driver beside each macro's clock pins hangs on the leaf of its capture registers' clock
# gates, with delay cells ahead of it, so that the macro's clock arrives read_clock_lead_placed
# before the latest sink of the tree on placement estimates. The capture registers, whose
# gates sit late in the tree, then see the read data later than the other registers do. The
# ECO stage sets the lead again on the routed wires.
set latest [lindex [lsort -real [lmap {pin edges} [clock_arrivals clk slow] { expr {[tcl::mathop::+ {*}$edges] / 2.0} }]] end]
set sram_target [expr {$latest - $read_clock_lead_placed}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    regexp {^(.*)\.u_(north|south)\.u_sram$} $name -> bank side
    set gate [$block findInst $bank.u_forward_${side}_gate.u_cell]
    set leaf [[$gate findITerm CLK] getNet]
    # the three capture gates of one macro on one leaf, where it has room
    foreach kind {back center} {
        set iterm [[$block findInst $bank.u_${kind}_${side}_gate.u_cell] findITerm CLK]
        if {[$iterm getNet] ne $leaf && [llength [$leaf getITerms]] <= $tree_cluster_size} {
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    # a leaf already at the kit's fanout limit lends its own input net
    if {[llength [$leaf getITerms]] > $tree_cluster_size} {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set leaf [[[$iterm getInst] findITerm A] getNet] }
        }
    }
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $leaf }
    set box [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$side eq "north" ? [$box yMin] / double($dbu) - $sram_halo - $row_height : [$box yMax] / double($dbu) + $sram_halo + $row_height}]
    set driver [insert_buffer -load_pins [list $name/A_CLK $name/A_BIST_CLK] -buffer_cell $sram_clock_driver \
        -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
    set chain [list $driver]
    set head $driver
    while {1} {
        estimate_parasitics -placement
        set arrival [tcl::mathop::+ {*}[dict get [clock_arrivals clk slow] $name/A_CLK]]
        set gap [expr {$sram_target - $arrival / 2.0}]
        set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : $gap > 0.07 ? "sg13g2_buf_2" : ""}]
        puts [format "cts: %s clock %.3f ns short of %.3f ns" $name $gap $sram_target]
        if {$cell eq ""} break
        set head [insert_buffer -load_pins [list [$head getName]/A] -buffer_cell $cell -location [list $x $y] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        lappend chain $head
    }
    foreach cell $chain { set_dont_touch [$cell getName] }
}

detailed_placement

# constraints against the built tree
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# insertion delay and skew on placement estimates; the final stage measures them again
foreach miss [record_insertion $reports/clock_tree.txt] { puts "cts: miss $miss" }
report_cts -out_file $reports/cts.txt

# timing after the tree
record_timing $reports/cts_timing.txt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/cts_hold.txt

# tree buffers left without a load
# One leaf buffer of the trial's tree drove nothing once the stage ended, and went on
# toggling. Such buffers, and any that then drive only them, are taken out.
set emptied 1
while {$emptied} {
    set emptied 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
        puts "cts: [$inst getName] drives nothing, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set emptied 1
    }
}

write_db $build/4_cts.odb
