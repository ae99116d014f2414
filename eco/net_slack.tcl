# worst setup or hold slack through each net of a list, and over the path groups that the drop
# joins, on a final DEF with sign-off's extraction at one corner
set build $::env(BUILD_DIR)
set corner $::env(SLACK_CORNER)
set nets_file $::env(SLACK_NETS)
set out_file $::env(SLACK_OUT)
set sdc_file $::env(SLACK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
array set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set delay [expr {$corner eq "slow" ? "max" : "min"}]

proc fail {reason} {
    puts "FAIL net_slack $reason"
    exit 1
}

set spef_file $build/extraction/parasitics/$corner_names($corner).spef
foreach file [list $build/6_final.def $spef_file $sdc_file $nets_file] {
    if {![file exists $file]} { fail "no file $file" }
}

set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $build/6_final.def
read_liberty $platform/lib/sg13g2_stdcell_$corner_names($corner).lib
read_liberty $platform/lib/${sram_master}_$sram_corners($corner).lib
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

proc worst {arguments} {
    global delay
    set found [find_timing_paths {*}$arguments -path_delay $delay]
    if {![llength $found]} { return "none" }
    set path [lindex $found 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set out [open $out_file w]
puts $out "# $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}] slack in ns, sign-off's extraction of $build/6_final.def"
set channel [open $nets_file]
foreach name [split [string trim [read $channel]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $out "net $name absent"
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { fail "net $name has no driving pin" }
    puts $out "net $name [worst [list -through [lindex $driver 0]]]"
}
close $channel

# path groups of the drop: from the west port register and the row sequencer to the kept-count
# counter, the held flag and the registers and gates that read them
set cascade_ends [get_pins -quiet {u_cascade.*/D u_cascade.*/GATE u_control.u_regfile.status*/D}]
foreach {label from} {
    west_row_sync_port u_cascade.west_row_sync_port*
    row_sequencer u_row_sequencer.*
    diff_output u_diff_output.*
    kept_and_held {u_cascade.kept* u_cascade.held_valid*}
} {
    set cells [get_cells -quiet $from]
    if {![llength $cells]} { fail "no cells $from" }
    puts $out "group $label [worst [list -from $cells -to $cascade_ends]]"
}
close $out
puts "net_slack: written to $out_file"
