source [file dirname [info script]]/settings.tcl
open_design $build/2_4_pdn.odb
set_routing_layers -signal $signal_layers

# a buffer at every port, which later repairs keep
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# timing at the slow corner, with derates and uncertainty, on placed wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/place_setup.txt
report_checks -path_delay max -format end -group_path_count 50 > $reports/place_setup_ends.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -path_group clk -group_path_count 20 -digits 3 \
    > $reports/place_setup_registers.txt
set summary [open $reports/place_timing.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $summary
report_failing_paths -format tsv -slack_max 1.0 -max_count 200 -file $reports/place_failing.tsv

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
