source [file dirname [info script]]/settings.tcl
set views $build/views
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $threads
set ::clock_tree_built 1

# The models are timed as sign-off times each mode, so the functional one holds test_mode
# and scan_en at 0 by case analysis, where the layout flow leaves them free.
unset ::flow_test_inputs_free

read_db $build/6_final.odb
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}

# The timing model is written from constraints without the inputs' driving cells, since
# the chip drives the block's pins with its own cells and would count them twice.
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model $views/$model.lib

# bounded inputs
# Sign-off bounds an asynchronous input by a set_max_delay without clock latency, and the
# model writer leaves such a bound out: it gave rst_n plain recovery arcs against the
# propagated clocks, about 2.3 ns looser than the bound. Each arc of such an input is
# replaced by the setup time that allows the bound's latest arrival against the next edge
# of its clock, so that the chip times the same bound from the model.
proc bound_setup {port clock edge} {
    set limit ""
    set clock_object [lindex [get_clocks $clock] 0]
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -to $clock_object -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_path_delay]} { error "views: $port reaches $clock by a path without a set_max_delay" }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set value [expr {($data - [$end data_required_time] + [$clock_object period]) * 1e9}]
        if {$limit eq "" || $value > $limit} { set limit $value }
    }
    if {$limit eq ""} { error "views: a $edge of $port reaches no register of $clock" }
    return $limit
}

proc bound_arcs {file port} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} { error "views: $file has no pin $port" }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if {$character eq "\{"} { incr depth }
        if {$character eq "\}" && [incr depth -1] == 0} break
    }
    set block [string range $text $start $end]
    set groups [regexp -all -inline -indices \
        {timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : (\w+);((?:\s*(?:rise|fall)_constraint\(\w+\) \{[^\}]*\})+)\s*\}} $block]
    if {![llength $groups] || [regexp -all {timing\(\)} $block] != [llength $groups] / 4} {
        error "views: $port has arcs other than setup constraints"
    }
    for {set index [expr {[llength $groups] - 4}]} {$index >= 0} {incr index -4} {
        lassign [lrange $groups $index [expr {$index + 3}]] whole clock type tables
        set clock [string range $block {*}$clock]
        set type [string range $block {*}$type]
        if {$type ne "setup_rising"} { error "views: $port has a $type arc against $clock" }
        set arc "timing() \{\n        related_pin : \"$clock\";\n        timing_type : setup_rising;"
        foreach {table edge} [regexp -all -inline {(rise|fall)_constraint\(\w+\) \{[^\}]*\}} [string range $block {*}$tables]] {
            set value [bound_setup $port $clock $edge]
            append arc [format "\n        %s_constraint(scalar) \{\n values(\"%.5f\");\n        \}" $edge $value]
            puts [format "views: %s %s setup to %s set to %.3f ns from its bound" $port $edge $clock $value]
        }
        append arc "\n      \}"
        set block [string replace $block {*}$whole $arc]
    }
    set channel [open $file w]
    puts -nonewline $channel [string replace $text $start $end $block]
    close $channel
}

foreach port $bounded_inputs { bound_arcs $views/$model.lib $port }

# parasitics, abstract and netlist, once for both modes
if {$mode eq "func"} {
    file copy -force $::env(VIEW_SPEF) $views/${design}_$corner.spef
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_verilog -remove_cells $fill_cells $views/$design.v
    }
}

# constraints of the mode as sign-off reads them, driving cells included, on the final netlist
if {$corner eq "slow"} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $views/${design}_$mode.sdc
}
