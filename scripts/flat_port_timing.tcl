set corner $::env(FLAT_CORNER)
set def_file $::env(FLAT_DEF)
set spef_file $::env(FLAT_SPEF)
set sdc_file $::env(FLAT_SDC)
set table_file $::env(FLAT_TABLE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    typical [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]

# design at one corner
set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $def_file
foreach library [dict get $libraries $corner] { read_liberty $platform/lib/$library.lib }
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

proc ns {seconds} { expr {$seconds * 1e9} }

# A port arc is the worst over the setup or hold checks that the port reaches, recovery and
# removal included as the views count them. Paths that a set_max_delay bounds, or that a
# false path leaves unchecked, are counted apart as bound. Other path ends, such as output
# checks, are left to their own arcs.
# A set_max_delay from the port is also given as the setup time that would allow the same
# latest arrival against the clock's next edge, so that a model's arc can be held to it.
proc input_arc {port clock role edge} {
    set side [expr {$role eq "setup" ? "max" : "min"}]
    set roles [expr {$role eq "setup" ? {setup recovery} : {hold removal}}]
    set worst ""
    set limit ""
    set checked 0
    set bound 0
    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    # with no hold path, the port may reach the clock only through paths that a set_max_delay
    # bounds, whose hold a false path removes
    if {![llength $ends] && $role eq "hold"} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends { incr bound [$end is_path_delay] }
        return [list "" [llength $ends] 0 $bound ""]
    }
    foreach end $ends {
        if {[$end is_path_delay]} {
            incr bound
            if {$role eq "setup"} {
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set value [ns [expr {$data - [$end data_required_time] + [$clock period]}]]
                if {$limit eq "" || $value > $limit} { set limit $value }
            }
            continue
        }
        if {![$end is_check] || [$end check_role] ni $roles} continue
        incr checked
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        if {$role eq "setup"} {
            set value [ns [expr {$data + [$end margin] - [$end target_clk_delay]}]]
        } else {
            set value [ns [expr {[$end target_clk_delay] + [$end margin] - $data}]]
        }
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return [list $worst [llength $ends] $checked $bound $limit]
}

proc output_arc {port clock side edge} {
    set worst ""
    set checked 0
    set bound 0
    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    set edge_time [lindex [$clock waveform] 0]
    foreach end $ends {
        if {[$end is_path_delay]} {
            incr bound
            continue
        }
        incr checked
        set value [ns [expr {[$end data_arrival_time] - $edge_time}]]
        if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
    }
    return [list $worst [llength $ends] $checked $bound ""]
}

proc port_slew {port side edge} {
    set slew [get_property [sta::get_port_pin_error port $port] slew_${side}_$edge]
    expr {$slew eq "" ? 0.0 : $slew}
}

proc value {worst} { expr {$worst eq "" ? "none" : [format %.5f $worst]} }

# The clock tree arcs give the clock's latency at the registers and SRAMs, early and late.
proc tree_arc {clock side edge} {
    set edge_time [ns [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$arrival ne ""} { lappend times [expr {$arrival - $edge_time}] }
    }
    if {![llength $times]} { return "" }
    return [tcl::mathfunc::$side {*}$times]
}

# arcs
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $table_file w]
puts $table [join {port clock arc edge flat_ns paths checked bound bound_ns load_pf clock_slew_ns data_slew_ns} \t]

# setup and hold
foreach port [get_ports -filter "direction == input" *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} continue
    foreach clock [all_clocks] {
        set clock_port [get_property $clock sources]
        foreach edge {rise fall} {
            foreach role {setup hold} side {max min} {
                lassign [input_arc $port $clock $role $edge] worst paths checked bound limit
                if {$paths == 0} continue
                puts $table [join [list $port_name [get_name $clock] $role $edge [value $worst] $paths $checked $bound \
                    [value $limit] 0 \
                    [port_slew $clock_port $side rise] [port_slew $port $side $edge]] \t]
            }
        }
    }
}

# The views' setup and hold values include the derates of the constraints, while their
# delays are nominal, because whoever reads them derates delays again. The clock tree and
# output arcs are therefore measured without the derates.
unset_timing_derate

# clock trees
foreach clock [all_clocks] {
    set clock_port [get_property $clock sources]
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $table [join [list [get_full_name $clock_port] [get_name $clock] ${side}_clock_tree_path $edge \
                [value [tree_arc $clock $side $edge]] 0 0 0 none 0 [port_slew $clock_port $side $edge] 0] \t]
        }
    }
}

# clock to output
foreach port [get_ports -filter "direction == output" *] {
    set port_name [get_full_name $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    foreach clock [all_clocks] {
        set clock_port [get_property $clock sources]
        foreach edge {rise fall} {
            foreach side {max min} arc {clock_to_output clock_to_output_early} {
                lassign [output_arc $port $clock $side $edge] worst paths checked bound limit
                if {$paths == 0} continue
                puts $table [join [list $port_name [get_name $clock] $arc $edge [value $worst] $paths $checked $bound \
                    [value $limit] [format %.5f $load] [port_slew $clock_port $side rise] 0] \t]
            }
        }
    }
}
close $table
puts "flat_port_timing: $corner done"
