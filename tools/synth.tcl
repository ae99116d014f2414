set kit $env(FLOW_HOME)/platforms/ihp-sg13g2
set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set reports $env(SYNTH_REPORTS)
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

# the kit's views as sign-off reads them, slow corner; the macro's Liberty comes last so that
# the cells set the units
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/${macro}_slow_1p08V_125C.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$macro.lef

# cells
# The kit has no scan flip-flop that synthesis maps to, so registers become the plain
# flip-flops with Q only and the layout swaps each for its scan twin.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
# The kit marks its clock gate as unused, but the clock gate wrapper instantiates it.
unset_dont_use sg13g2_slgcp_1

# registers as written, for the checks that pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their cell names, logic is still optimised across them
set_keep_hierarchy -all -across
set_thread_count $env(THREADS)

read_rtl -top $top {*}[lmap dir $env(RTL_INCLUDES) {list -include $dir}] {*}$env(RTL_FILES)
set ::flow_test_inputs_free 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -stages $out/1_synth_stages

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_cell_usage > $reports/synth_cells.txt
write_netlist -flat -paths $out/1_synth.v

# cell count by unit, from the instance paths of the flat netlist
set cells [dict create]
set registers [dict create]
set area [dict create]
set netlist [open $out/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\\?(\S+)\s*\($} $line -> master name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr cells $unit
    if {[string match sg13g2_dfrbpq_* $master]} { dict incr registers $unit }
    dict incr registers $unit 0
    set size [get_property [get_lib_cells $master] area]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $size}]
}
close $netlist
set table [open $reports/synth_units.tsv w]
puts $table "unit\tcells\tregisters\tarea_um2"
foreach unit [lsort [dict keys $cells]] {
    puts $table [format "%s\t%d\t%d\t%.1f" $unit [dict get $cells $unit] [dict get $registers $unit] [dict get $area $unit]]
}
close $table
