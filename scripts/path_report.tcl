set name path_report
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/colusa_c2c"}]
set def_file [expr {[info exists ::env(PATH_DEF)] ? $::env(PATH_DEF) : "$build/6_final.def"}]
set spef_file [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$build/extraction/parasitics/slow_1p08V_125C.spef"}]
set table_file [expr {[info exists ::env(PATH_TABLE)] ? $::env(PATH_TABLE) : "$build/reports/path_classes.tsv"}]
set sdc_file [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "constraints/func_133.sdc"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {reason} {
    global name
    puts "FAIL $name $reason"
    exit 1
}

if {[catch {

    # a stage's database with its own parasitics, or the final DEF on sign-off's extraction
    set database [expr {[info exists ::env(PATH_DATABASE)] ? $::env(PATH_DATABASE) : ""}]
    set layout [expr {$database ne "" ? $database : $def_file}]
    foreach file [list $layout $spef_file $sdc_file] {
        if {![file exists $file]} { fail "no file $file" }
    }

    # design at the slow corner
    set_thread_count 4
    if {$database ne ""} {
        read_db $database
    } else {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $platform/lef/$sram_master.lef
        read_def $def_file
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
    # port delays count from the mean clock arrival of the built tree
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $spef_file
    set_propagated_clock [all_clocks]

    set srams [get_cells -filter "ref_name == $sram_master" *]
    if {[llength $srams] != 8} { fail "found [llength $srams] SRAMs, not 8" }
    proc sram_pins {pattern} {
        global srams
        set pins {}
        foreach sram $srams {
            set pins [concat $pins [get_pins -quiet [get_full_name $sram]/$pattern]]
        }
        return $pins
    }

    # path classes
    # Each class is a list of report_checks options. A class whose objects are missing from
    # the design (a release without the memory test) is reported as absent, not as met.
    set controller [get_cells -quiet u_control.u_mbist.*]
    set collars [get_cells -quiet *_collar.*]
    set capture [get_cells -quiet {*.center_north[*]* *.center_south[*]*}]
    set compare [get_cells -quiet {*_collar.failed* *_collar.failing_bit*}]
    set bank_capture [get_cells -quiet {*u_bank*.forward_north* *u_bank*.forward_south* *u_bank*.back_north*
        *u_bank*.back_south* *u_bank*.center_north* *u_bank*.center_south*}]
    set taps [get_cells -quiet {*u_crossbar.forward_taps* *u_crossbar.back_taps* *u_crossbar.center[*}]
    set products [get_cells -quiet *.product*]
    set lane_pixels [get_cells -quiet {*u_forward.pixel* *u_back.pixel*}]
    set lane_registers [get_cells -quiet {*u_lane.forward_delayed* *u_lane.center_delayed* *u_lane.forward_difference*
        *u_lane.back_difference* *u_lane.positive_pipe* *u_lane.negative_pipe*}]
    set difference_output [get_cells -quiet u_diff_output.*]
    set correlator [get_cells -quiet u_correlator.*]
    set correction [get_cells -quiet {u_row_sequencer.correction* u_row_sequencer.pitch_effective*}]
    set sequencer [get_cells -quiet u_row_sequencer.*]
    set addresses [get_cells -quiet {*u_bank*.north_address* *u_bank*.south_address* *u_bank*_bank_row*}]
    set selects [get_cells -quiet {*u_crossbar.*_select*}]
    set coefficients [get_cells -quiet *.coefficient\[*]
    set fabric_registers [all_registers -clock hclk]
    set core_registers [all_registers -clock clk]
    set classes [list \
        read_data [list -through [sram_pins A_DOUT*]] \
        capture_to_crossbar [list -from $bank_capture -to $taps] \
        crossbar_to_multiplier [list -from $taps -to $products] \
        interpolator_sum [list -from $products -to $lane_pixels] \
        lane_difference [list -to $lane_registers] \
        arbiter_difference_output [list -to $difference_output] \
        correlator [list -to $correlator] \
        correction_step [list -from $correlator -to $correction] \
        correction_to_row_state [list -from $correction] \
        sequencer_to_addresses [list -from $sequencer -to $addresses] \
        sequencer_to_selects [list -from $sequencer -to $selects] \
        coefficients [list -to $coefficients] \
        into_sram_pins [list -to [concat [sram_pins A_ADDR*] [sram_pins A_DIN*] [sram_pins A_BM*] \
            [sram_pins A_MEN] [sram_pins A_WEN] [sram_pins A_REN]]] \
        crossing_fabric_to_core [list -from $fabric_registers -to $core_registers] \
        crossing_core_to_fabric [list -from $core_registers -to $fabric_registers] \
        port_pixel_inputs [list -from [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]] \
        port_pixel_ready [list -to [get_ports pix_ready]] \
        port_difference_outputs [list -to [get_ports {diff_*}]] \
        port_west_inputs [list -from [get_ports {west_*}]] \
        port_east_outputs [list -to [get_ports {east_*}]] \
        port_ahb_inputs [list -from [get_ports {ahb_*}]] \
        port_ahb_outputs [list -to [get_ports {ahb_*}]] \
        port_scan_outputs [list -to [get_ports {scan_out*}]] \
        controller_to_collar [list -from $controller -to $collars] \
        collar_to_bist_pins [list -to [concat [sram_pins A_BIST_ADDR*] [sram_pins A_BIST_DIN*] [sram_pins A_BIST_BM*] \
            [sram_pins A_BIST_MEN] [sram_pins A_BIST_WEN] [sram_pins A_BIST_REN]]] \
        bist_enable [list -to [sram_pins A_BIST_EN]] \
        capture_to_compare [list -from $capture -to $compare] \
        collar_to_controller [list -from $compare -to $controller] \
    ]
    set memory_test_classes {controller_to_collar collar_to_bist_pins bist_enable capture_to_compare collar_to_controller}
    set setup_only {bist_enable crossing_fabric_to_core crossing_core_to_fabric}

    set table [open $table_file w]
    puts $table "class\tsetup_slack_ns\thold_slack_ns\tendpoint"
    foreach {class options} $classes {
        set empty [expr {$class in $memory_test_classes && ![llength $collars]}]
        foreach {option objects} $options {
            if {![llength $objects]} { set empty 1 }
        }
        if {$empty} {
            puts $table "$class\tabsent\tabsent\t"
            puts "$class: absent"
            continue
        }
        # A_BIST_EN has no hold check in the Liberty and the crossings none in the constraints,
        # only their bounds
        set figures {}
        foreach delay [expr {$class in $setup_only ? {max} : {max min}}] {
            set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} { fail "$class: no $delay path" }
            set path [lindex $paths 0]
            lappend figures [format %.3f [get_property $path slack]]
            if {$delay eq "max"} { set endpoint [get_full_name [get_property $path endpoint]] }
        }
        if {[llength $figures] == 1} { lappend figures unchecked }
        puts $table "$class\t[join $figures \t]\t$endpoint"
        puts "$class: setup [lindex $figures 0] ns, hold [lindex $figures 1] ns at the slow corner, worst at $endpoint"
        report_checks {*}$options -path_delay max -digits 3 -fields {slew capacitance fanout} > $build/reports/path_$class.txt
    }
    close $table
    puts "PASS $name table in $table_file"

} message]} {
    fail "error: [lindex [split $message \n] 0]"
}
exit 0
