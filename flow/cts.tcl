source [file dirname [info script]]/settings.tcl
open_corners $build/4_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# trees from the north pins
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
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
# spread.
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
        set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : $gap > 0.07 ? "sg13g2_buf_2" : ""}]
        incr stage
    }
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# insertion delay and skew at the slow corner, as the midpoint of early and late arrival
set record [open $reports/clock_tree.txt w]
puts $record "clock corner sinks insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns macro_min_ns macro_max_ns"
set misses {}
foreach clock {clk hclk} {
    foreach corner {slow fast} {
        set all {}
        set macros {}
        dict for {pin times} [clock_arrivals $clock $corner] {
            set time [expr {[tcl::mathop::+ {*}$times] / 2.0}]
            lappend all $time
            if {[string match *A_CLK $pin]} { lappend macros $time }
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set macro_range [expr {[llength $macros] ? [format "%.3f %.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]] : "- -"}]
        puts $record [format "%s %s %d %.3f %.3f %.3f %.3f %s" $clock $corner [llength $all] $low $high $mean [expr {$high - $low}] $macro_range]
        if {$corner ne "slow"} continue
        lassign $insertion_window earliest latest
        if {$low < $earliest || $high > $latest} { lappend misses "$clock insertion [format %.3f-%.3f $low $high] ns" }
        if {$high - $low > $insertion_skew} { lappend misses "$clock skew [format %.3f [expr {$high - $low}]] ns" }
    }
}
foreach miss $misses { puts $record "miss $miss" }
close $record
report_cts -out_file $reports/cts.txt

# timing after the tree
set summary [open $reports/cts_timing.txt w]
foreach corner {slow fast} {
    puts $summary "setup_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -max]]"
    puts $summary "hold_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -min]]"
}
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
close $summary
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/cts_hold.txt

write_db $build/4_cts.odb
