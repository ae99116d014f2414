set view $::env(ROW_VIEW)
set corner $::env(ROW_CORNER)
set table_file $::env(ROW_TABLE)
set release_period 7.50
set specified_period 8.51

# design
if {$view eq "models"} {
    read_liberty $::env(ROW_LIBERTY)
    read_verilog $::env(ROW_NETLIST)
    link_design $::env(ROW_TOP)
} elseif {$view eq "flat"} {
    foreach library $::env(ROW_LIBERTY) { read_liberty $library }
    read_verilog $::env(ROW_BLOCK_NETLIST)
    read_verilog $::env(ROW_NETLIST)
    link_design $::env(ROW_TOP)
} else {
    error "row_timing: no view $view, only models and flat"
}
set copies [lsort -dictionary [lmap cell [get_cells copy_*] { get_full_name $cell }]]
if {[llength $copies] < 2} { error "row_timing: [llength $copies] copies in $::env(ROW_NETLIST)" }

# parasitics
# Each copy's extraction ends at its own ports, and a net that runs between copies keeps only
# the half of the copy that drives it, if any. A seam net would lose its west half and the
# receiving pin, and the clock nets every copy's wire. These nets are read again last, joined
# from both halves at the abutted pins or at the top port.
if {$view eq "flat"} {
    foreach copy $copies { read_spef -path $copy $::env(ROW_SPEF) }
    read_spef $::env(ROW_SEAM_SPEF)
    report_parasitic_annotation -report_unannotated
}

# clocks
proc define_clocks {period} {
    create_clock -name clk -period $period [get_ports clk]
    set_clock_uncertainty -setup 0.25 [get_clocks clk]
    set_clock_uncertainty -hold 0.05 [get_clocks clk]
    create_clock -name hclk -period 16.0 [get_ports hclk]
    set_clock_groups -asynchronous -group clk -group hclk
    # The top clock wires have no parasitics, so every copy's clk pin sees the edge at 0 and
    # each copy adds its own tree, from its arcs or from its extraction.
    set_propagated_clock [all_clocks]
}
define_clocks $release_period

# functional mode
set test_ports [get_ports {copy*_test_mode copy*_scan_en}]
if {[llength $test_ports] != 2 * [llength $copies]} {
    error "row_timing: [llength $test_ports] test ports for [llength $copies] copies"
}
set_case_analysis 0 $test_ports

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# One line per seam bit and check, from the worst path through the receiving west pin. The
# models end at that pin, the flat netlist at each register that the pin reaches.
proc seam_paths {table period derate checks} {
    global view corner copies
    foreach launch [lrange $copies 0 end-1] capture [lrange $copies 1 end] {
        set seam [lsearch $copies $launch]
        foreach pin [get_pins $capture/west_*] {
            set pin_name [get_full_name $pin]
            set bit [string range $pin_name [string length $capture/west_] end]
            set selector [expr {$view eq "models" ? [list -to $pin] : [list -through $pin]}]
            foreach check $checks {
                set side [expr {$check eq "setup" ? "max" : "min"}]
                set ends [find_timing_paths {*}$selector -path_delay $side \
                    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                if {![llength $ends]} {
                    puts $table [join [list $view $corner $period $derate $seam $bit $check none] \t]
                    continue
                }
                set worst ""
                set starts {}
                foreach end $ends {
                    lappend starts [get_full_name [get_property $end startpoint]]
                    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
                }
                set start [get_property $worst startpoint]
                set pins [[$worst path] pins]
                set clock_pin [lindex $pins [lsearch -exact $pins $start]+1]
                set register [expr {$clock_pin ne "" && [get_property $clock_pin is_register_clock]}]
                set role [expr {[$worst is_check] ? [$worst check_role] : "unchecked"}]
                puts $table [join [list $view $corner $period $derate $seam $bit $check \
                    [ns [$worst slack]] [ns [$worst data_arrival_time]] [ns [$worst data_required_time]] \
                    [ns [$worst target_clk_delay]] $role [$worst end_transition] \
                    [llength $ends] [llength [lsort -unique $starts]] \
                    [get_full_name $start] [get_full_name [get_property $worst endpoint]] \
                    [expr {$register ? [get_full_name $clock_pin] : "none"}]] \t]
            }
        }
    }
}

set table [open $table_file w]
puts $table [join {view corner period_ns derate seam bit check slack_ns arrival_ns required_ns capture_latency_ns \
    role edge endpoints startpoints startpoint endpoint launch_clock_pin} \t]

# release period, without and with the block's derate
seam_paths $table $release_period none {setup hold}
if {$view eq "flat"} {
    report_checks -through [get_pins [lindex $copies 1]/west_count_valid] -path_delay min_max \
        -format full_clock_expanded -fields {slew cap} -digits 3
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
seam_paths $table $release_period ocv {setup hold}

# The models' setup and hold arcs carry the block's derate and their clock to output arcs do
# not, so the flat netlist is also timed with the launching copies taken back to nominal.
if {$view eq "flat"} {
    foreach copy [lrange $copies 0 end-1] {
        set cells [get_cells $copy/*]
        set nets [get_nets $copy/*]
        foreach side {early late} {
            set_timing_derate -$side -cell_delay 1.0 $cells
            set_timing_derate -$side -net_delay 1.0 $nets
        }
    }
    seam_paths $table $release_period capture {setup hold}
}
unset_timing_derate

# specified period, setup only
define_clocks $specified_period
seam_paths $table $specified_period none setup

close $table
puts "row_timing: $view $corner done"
