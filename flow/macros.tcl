source [file dirname [info script]]/settings.tcl
open_design $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# bank and row of each macro, from its instance path
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {u_bank([0-3])\.} $name -> bank] || ![regexp {\.u_(north|south)\.} $name -> side]} {
        error "macros: $name is no bank's north or south macro"
    }
    if {[dict exists $srams $bank $side]} { error "macros: two macros for bank $bank $side" }
    dict set srams $bank $side $inst
}
foreach bank {0 1 2 3} {
    foreach side {north south} {
        if {![dict exists $srams $bank $side]} { error "macros: no macro for bank $bank $side" }
    }
}
set master [[dict get $srams 0 north] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# two rows of four, banks 0 and 1 west of the central gap and 2 and 3 east of it
# North macros stand upright and south ones are mirrored, so every pin edge faces the band.
set site_width 0.48
set column_left [dict create \
    0 $core_left \
    1 [expr {$core_left + $sram_width + $sram_channel}] \
    2 [expr {$core_right - 2 * $sram_width - $sram_channel}] \
    3 [expr {$core_right - $sram_width}]]
dict for {bank left} $column_left {
    set left [expr {($bank < 2 ? ceil($left / $site_width) : floor($left / $site_width)) * $site_width}]
    dict set column_left $bank $left
    place_macro -macro_name [[dict get $srams $bank north] getName] -exact \
        -location [list $left [expr {$core_top - $sram_height}]] -orientation R0
    place_macro -macro_name [[dict get $srams $bank south] getName] -exact \
        -location [list $left $core_bottom] -orientation MX
}
foreach bank {0 1 2 3} {
    foreach side {north south} { [dict get $srams $bank $side] setPlacementStatus FIRM }
}

# keep-outs
# Rows go from under the macros and a halo round them. Blockages then close the channel
# between the two macros of each half row, so that the band between the rows and the
# central gap hold all the logic.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set west_end [expr {[dict get $column_left 1] + $sram_width + $sram_halo}]
set east_start [expr {[dict get $column_left 2] - $sram_halo}]
set north_edge [expr {$core_top - $sram_height - $sram_halo}]
set south_edge [expr {$core_bottom + $sram_height + $sram_halo}]
create_blockage -region [list $core_left $north_edge $west_end $core_top]
create_blockage -region [list $east_start $north_edge $core_right $core_top]
create_blockage -region [list $core_left $core_bottom $west_end $south_edge]
create_blockage -region [list $east_start $core_bottom $core_right $south_edge]

write_db $build/2_2_macros.odb
