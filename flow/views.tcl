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
