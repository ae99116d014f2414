set design colusa_c2c
set build $::env(BUILD_DIR)
set reports $build/reports
set sdc_file $::env(FLOW_SDC)
set threads $::env(THREADS)

# kit views, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set site CoreSite
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# floorplan
set utilization 0.52
set die_aspect 4.0
set core_margin 10.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# macros
set sram_halo 6.0
set sram_channel 12.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 1.92
set cascade_pitch 8.4

# power grid
set row_height 3.78
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.8
set strap_pitch 30.24
set pin_strap_layer TopMetal1
set pin_strap_width 3.6
set pin_strap_pitch 75.6

# routing layers
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set top_supply_layer TopMetal1

# placement
set place_density 0.62

proc open_design {database} {
    global slow_libs sdc_file platform threads dont_use
    set_thread_count $threads
    read_db $database
    foreach lib $slow_libs { read_liberty $lib }
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use
}
