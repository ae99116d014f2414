source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/5_1_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $violations routing violations, $antennas antenna violations"

write_db $build/5_route.odb
