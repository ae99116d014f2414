set corner $::env(FLAT_CORNER)
set def_file $::env(FLAT_DEF)
set spef_file $::env(FLAT_SPEF)
set sdc_file $::env(FLAT_SDC)
set table_file $::env(FLAT_TABLE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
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

# The views hold nominal delays, and the chip applies its own derates to them, so the flat
# reference is taken without the derates of the constraints.
unset_timing_derate

proc ns {seconds} { expr {$seconds * 1e9} }

# A port arc is the worst over the setup or hold checks that the port reaches, recovery and
# removal included as the views count them. Paths that a set_max_delay bounds are counted
# apart, and other path ends, such as output checks, are left to their own arcs.
proc input_arc {port clock role edge} {
    set side [expr {$role eq "setup" ? "max" : "min"}]
    set roles [expr {$role eq "setup" ? {setup recovery} : {hold removal}}]
    set worst ""
    set checked 0
    set bound 0
    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_path_delay]} {
            incr bound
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
    return [list $worst [llength $ends] $checked $bound]
}

proc output_arc {port clock edge} {
    set worst ""
    set checked 0
    set bound 0
    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    set edge_time [lindex [$clock waveform] 0]
    foreach end $ends {
        if {[$end is_path_delay]} {
            incr bound
            continue
        }
        incr checked
        set value [ns [expr {[$end data_arrival_time] - $edge_time}]]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return [list $worst [llength $ends] $checked $bound]
}

# arcs
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $table_file w]
puts $table "port\tclock\tarc\tedge\tflat_ns\tpaths\tchecked\tbound\tload_pf"
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {$port_name in $clock_ports} continue
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                foreach role {setup hold} {
                    lassign [input_arc $port $clock $role $edge] worst paths checked bound
                    if {$paths == 0} continue
                    puts $table [format "%s\t%s\t%s\t%s\t%s\t%d\t%d\t%d\t0" $port_name $clock_name $role $edge \
                        [expr {$worst eq "" ? "none" : [format %.5f $worst]}] $paths $checked $bound]
                }
            } elseif {$direction eq "output"} {
                lassign [output_arc $port $clock $edge] worst paths checked bound
                if {$paths == 0} continue
                set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
                puts $table [format "%s\t%s\tclock_to_output\t%s\t%s\t%d\t%d\t%d\t%.5f" $port_name $clock_name $edge \
                    [expr {$worst eq "" ? "none" : [format %.5f $worst]}] $paths $checked $bound $load]
            }
        }
    }
}
close $table
puts "flat_port_timing: $corner done"
