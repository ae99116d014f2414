set name clock_insertion
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/colusa_c2c"}]
set def_file [expr {[info exists ::env(INSERTION_DEF)] ? $::env(INSERTION_DEF) : "$build/6_final.def"}]
# the slow corner's parasitics as sign-off extracts them (make extraction), which the
# hand-off's slow SPEF and Liberty carry
set spef_file [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : "$build/extraction/parasitics/slow_1p08V_125C.spef"}]
set table_file [expr {[info exists ::env(INSERTION_TABLE)] ? $::env(INSERTION_TABLE) : "$build/reports/clock_insertion.tsv"}]
set sdc_file [expr {[info exists ::env(INSERTION_SDC)] ? $::env(INSERTION_SDC) : "constraints/func_133.sdc"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_count 8
# A_BIST_CLK is tied to the net of A_CLK, so each SRAM has two sinks on clk.
set sram_clock_pins {A_CLK A_BIST_CLK}
set lowest 2.0
set highest 2.7
set skew_limit 0.6
# Extraction at the chip can move the block's arrivals, so each end of the spread keeps this
# much room inside the window.
set end_margin 0.15

proc fail {figure reason} {
    global name
    puts "FAIL $name $figure $reason"
    exit 1
}

# Any error of the tools ends in a FAIL line too.
if {[catch {

    foreach file [list $def_file $spef_file $sdc_file] {
        if {![file exists $file]} { fail none "no file $file" }
    }

    # design at the slow corner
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

    # The insertion delay is taken without the OCV derates of the constraints, which only
    # widen the timing checks and would count twice against a chip that applies its own.
    unset_timing_derate

    # every loaded net must carry extracted parasitics
    # Inputs that drive nothing, such as the unread AHB-Lite inputs, have no parasitics to carry.
    proc loads {name} {
        set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
        if {![llength $net] || $net eq "NULL"} { return 0 }
        set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        foreach port [get_ports -quiet [get_full_name $net]] {
            if {[get_property $port direction] eq "output"} { incr count }
        }
        return $count
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail none "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set unannotated 0
    set section ""
    foreach line [split $annotation \n] {
        if {[string match "Found*" $line]} {
            set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
        } elseif {[string trim $line] ne "" && $section ne ""} {
            if {$section eq "partial" || [loads [string trim $line]] > 0} { incr unannotated }
        }
    }
    if {$unannotated > 0} { fail none "$unannotated loaded nets lack parasitics in $spef_file" }

    # sinks
    # A sink is the clock pin of an edge-triggered register or of an SRAM. Clock gates are
    # part of the tree and are left out. The timer takes only A_CLK of an SRAM as a register
    # clock pin, so the SRAMs' other clock pins are added by name.
    set sram_cells [get_cells -filter "ref_name == $sram_master"]
    set sram_extra_pins {}
    foreach pin [get_pins -of_objects $sram_cells] {
        if {[get_property $pin lib_pin_name] in [lrange $sram_clock_pins 1 end]} { lappend sram_extra_pins $pin }
    }
    # Spare flip-flops have their clock tied, so they are no sinks.
    set register_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock_pins -edge_triggered] { get_full_name $pin }] spare_*]
    set all_sinks [concat [get_pins $register_pins] $sram_extra_pins]
    set reached {}
    set table [open $table_file w]
    puts $table "clock\tsink\tcell\tinsertion_ns"
    set results {}
    foreach clock {clk hclk} {
        set port [get_ports $clock]
        set source_arrival [get_property [sta::get_port_pin_error port $port] arrival_max_rise]
        if {$source_arrival eq ""} { set source_arrival 0.0 }
        set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered]
        set all_of_clock [all_registers -clock $clock -clock_pins -edge_triggered]
        if {[llength $sinks] != [llength $all_of_clock]} {
            fail none "[expr {[llength $all_of_clock] - [llength $sinks]}] sinks of $clock are not clocked on its rising edge"
        }
        if {![llength $sinks]} { fail none "$clock reaches no sink" }
        foreach pin $sram_extra_pins {
            if {$clock in [lmap reaching [get_property $pin clocks] { get_full_name $reaching }]} { lappend sinks $pin }
        }

        set delays {}
        set srams 0
        foreach pin $sinks {
            set pin_name [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} { fail none "no clock arrival at $pin_name" }
            foreach arrival [list $early $late] {
                lappend delays [expr {$arrival - $source_arrival}]
            }
            if {$cell eq $sram_master} { incr srams }
            dict set reached $pin_name $clock
            puts $table [format "%s\t%s\t%s\t%.4f" $clock $pin_name $cell [expr {$late - $source_arrival}]]
        }
        set count [llength $sinks]
        set minimum [tcl::mathfunc::min {*}$delays]
        set maximum [tcl::mathfunc::max {*}$delays]
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set skew [expr {$maximum - $minimum}]
        puts [format "%s: %d sinks (%d SRAM clock pins), insertion min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
            $clock $count $srams $minimum $maximum $mean $skew]
        dict set results $clock [list $count $srams $minimum $maximum $mean $skew]
    }
    close $table

    # every register and SRAM belongs to one of the two clocks
    set unclocked 0
    foreach pin $all_sinks {
        if {![dict exists $reached [get_full_name $pin]]} { incr unclocked }
    }
    if {$unclocked > 0} { fail none "$unclocked register or SRAM clock pins are reached by neither clock" }

    # verdict
    set misses {}
    set worst_skew 0.0
    dict for {clock result} $results {
        lassign $result count srams minimum maximum mean skew
        set worst_skew [expr {max($worst_skew, $skew)}]
        if {$minimum < $lowest + $end_margin} {
            lappend misses [format "%s min %.3f ns under %.2f ns" $clock $minimum [expr {$lowest + $end_margin}]]
        }
        if {$maximum > $highest - $end_margin} {
            lappend misses [format "%s max %.3f ns over %.2f ns" $clock $maximum [expr {$highest - $end_margin}]]
        }
        if {$skew > $skew_limit} { lappend misses [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit] }
    }
    if {[llength $sram_cells] != $sram_count} { lappend misses "[llength $sram_cells] SRAMs, not $sram_count" }
    set unreached {}
    foreach sram $sram_cells {
        foreach pin $sram_clock_pins {
            set pin_name [get_full_name $sram]/$pin
            if {![dict exists $reached $pin_name] || [dict get $reached $pin_name] ne "clk"} { lappend unreached $pin_name }
        }
    }
    if {[llength $unreached]} { lappend misses "clk does not reach [llength $unreached] SRAM clock pins, [lindex $unreached 0] first" }
    set sram_sinks [expr {$sram_count * [llength $sram_clock_pins]}]
    if {[lindex [dict get $results clk] 1] != $sram_sinks} {
        lappend misses "clk reaches [lindex [dict get $results clk] 1] SRAM clock pins, not $sram_sinks"
    }
    puts "$name: per-sink table in $table_file"
    if {[llength $misses]} { fail [format "%.3f ns skew" $worst_skew] "([join $misses ", "])" }
    puts [format "PASS %s %.3f ns skew, every sink within %.2f to %.2f ns" $name $worst_skew \
        [expr {$lowest + $end_margin}] [expr {$highest - $end_margin}]]

} message]} {
    fail none [lindex [split $message \n] 0]
}
