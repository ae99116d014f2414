source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/4_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

proc record_timing {file} {
    set summary [open $file w]
    foreach corner {slow fast} {
        puts $summary "setup_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -max]]"
        puts $summary "hold_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -min]]"
    }
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    close $summary
}

# global route
# Metal2 and Metal3 give up most of their room, so that the detailed router does not
# crowd the pin layers.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
if {[catch {global_route -congestion_report_file $reports/congestion.rpt} message]} {
    puts "route: global route failed: $message"
    exit 1
}
estimate_parasitics -global_routing
record_timing $reports/global_route_timing.txt

# repair on global routes, then route again where cells moved
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
record_timing $reports/global_route_repaired_timing.txt
report_checks -path_delay max -scene slow -format end -group_path_count 20 > $reports/global_route_setup_ends.txt
report_checks -path_delay min -format end -group_path_count 20 > $reports/global_route_hold_ends.txt

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
write_db $build/5_1_global_route.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $violations routing violations, $antennas antenna violations"

write_db $build/5_route.odb
