source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/4_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# global route
# Metal2 and Metal3 give up most of their room, so that the detailed router does not
# crowd the pin layers.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
proc route_globally {} {
    global reports
    utl::teeStringBegin
    set failed [catch {global_route -verbose -congestion_report_file $reports/congestion.rpt} message]
    set text [utl::teeStringEnd]
    set table [open $reports/global_route.txt w]
    set keep 0
    foreach line [split $text \n] {
        if {[string match *GRT-0096* $line]} { set keep 1 }
        if {$keep || [string match *GRT-9010* $line]} { puts $table $line }
        if {[string match *GRT-9011* $line]} { set keep 0 }
    }
    close $table
    if {$failed} {
        puts "route: global route failed: $message"
        exit 1
    }
}

route_globally
estimate_parasitics -global_routing
record_timing $reports/global_route_timing.txt

# repair on global routes, then route again where cells moved
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
route_globally
estimate_parasitics -global_routing
record_timing $reports/global_route_repaired_timing.txt
report_checks -path_delay max -scene slow -format end -group_path_count 20 > $reports/global_route_setup_ends.txt
report_checks -path_delay min -format end -group_path_count 20 > $reports/global_route_hold_ends.txt

# A placement that misses setup by more than this on global routes goes back to its
# cause, not to the detailed router.
set worst [sta::worst_slack -scene slow -max]
if {$worst < $global_route_floor} {
    puts [format "route: setup misses by %.3f ns on global routes, more than %.3f" $worst [expr {-$global_route_floor}]]
    exit 1
}

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
write_db $build/5_1_global_route.odb
