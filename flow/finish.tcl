source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $build/5_2_eco.odb
set_propagated_clock [all_clocks]

# fill cells, no decap
filler_placement $fill_cells
global_connect
check_placement

# the routed wires must still be clean beside the fill
if {[route_violations $reports/final_drc.rpt]} {
    puts "finish: routing violations beside the fill, listed in $reports/final_drc.rpt"
    exit 1
}

# final views for sign-off, written ahead of extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_corner_spefs $build/6_final.spef
record_timing $reports/final_timing.txt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/final_hold.txt
report_checks -path_delay max -scene slow -format end -group_path_count 20 > $reports/final_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area > $reports/final_area.txt

# insertion delay and skew on extracted wires
foreach miss [record_insertion $reports/final_clock_tree.txt] { puts "finish: miss $miss" }
