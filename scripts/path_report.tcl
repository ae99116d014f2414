set name path_report
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/colusa_c2c"}]
set def_file [expr {[info exists ::env(PATH_DEF)] ? $::env(PATH_DEF) : "$build/6_final.def"}]
set spef_file [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$build/extraction/parasitics/slow_1p08V_125C.spef"}]
set table_file [expr {[info exists ::env(PATH_TABLE)] ? $::env(PATH_TABLE) : "$build/reports/path_classes.tsv"}]
set sdc_file constraints/func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {reason} {
    global name
    puts "FAIL $name $reason"
    exit 1
}

if {[catch {

    foreach file [list $def_file $spef_file $sdc_file] {
        if {![file exists $file]} { fail "no file $file" }
    }

    # design at the slow corner on the sign-off extraction
    set_thread_count 4
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram_master.lef
    read_def $def_file
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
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

    # path classes of the read path and of the memory test
    # Each class is a list of report_checks options. A class whose objects are missing from
    # the design (a release without the memory test) is reported as absent, not as met.
    set controller [get_cells -quiet u_control.u_mbist.*]
    set collars [get_cells -quiet *_collar.*]
    set capture [get_cells -quiet {*.center_north[*]* *.center_south[*]*}]
    set compare [get_cells -quiet {*_collar.failed* *_collar.failing_bit*}]
    set classes [list \
        read_data [list -through [sram_pins A_DOUT*]] \
        controller_to_collar [list -from $controller -to $collars] \
        collar_to_bist_pins [list -to [concat [sram_pins A_BIST_ADDR*] [sram_pins A_BIST_DIN*] [sram_pins A_BIST_BM*] \
            [sram_pins A_BIST_MEN] [sram_pins A_BIST_WEN] [sram_pins A_BIST_REN]]] \
        bist_enable [list -to [sram_pins A_BIST_EN]] \
        capture_to_compare [list -from $capture -to $compare] \
        collar_to_controller [list -from $compare -to $controller] \
    ]

    set table [open $table_file w]
    puts $table "class\tsetup_slack_ns\thold_slack_ns\tendpoint"
    foreach {class options} $classes {
        set empty [expr {$class ne "read_data" && ![llength $collars]}]
        foreach {option objects} $options {
            if {![llength $objects]} { set empty 1 }
        }
        if {$empty} {
            puts $table "$class\tabsent\tabsent\t"
            puts "$class: absent"
            continue
        }
        # A_BIST_EN has no hold check in the Liberty, only the bound on its path
        set figures {}
        foreach delay [expr {$class eq "bist_enable" ? {max} : {max min}}] {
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
