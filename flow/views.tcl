source [file dirname [info script]]/settings.tcl
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $threads
set ::clock_tree_built 1

# abstract, netlist, parasitics and constraints, from the slow corner's session
if {$corner eq "slow"} {
    set model_sdc [open $build/timing_model.sdc w]
    set source [open $sdc_file]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $model_sdc $line }
    }
    close $source
    close $model_sdc
}

read_db $build/6_final.odb
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}

# The timing model is written from constraints without the inputs' driving cells, since
# the chip drives the block's pins with its own cells and would count them twice.
read_sdc $build/timing_model.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
file copy -force $::env(VIEW_SPEF) $views/${design}_$corner.spef

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $views/$design.sdc
}
