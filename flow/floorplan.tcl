source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/1_synth.v
link_design $design
source [file dirname [info script]]/scan.tcl
read_sdc $sdc_file

# cell and macro area, for the record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die of 4:1 and a whole number of rows
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$die_aspect * $die_height}]

# margins of whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set margin_rows [expr {int(ceil($core_margin / $row_height))}]
set margin_sites [expr {int(ceil($core_margin / $site_width))}]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set rows [expr {int(round($die_height / $row_height)) - 2 * $margin_rows}]
if {abs(($rows + 2 * $margin_rows) * $row_height - $die_height) > 1e-6} {
    error "floorplan: a die $die_height um high is no whole number of rows"
}
set sites [expr {int(round($die_width / $site_width)) - 2 * $margin_sites}]
if {abs(($sites + 2 * $margin_sites) * $site_width - $die_width) > 1e-6} {
    error "floorplan: a die $die_width um wide is no whole number of sites"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

set record [open $reports/floorplan.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_area_um2 %.1f" [expr {$core_height * $core_width}]]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_height * $core_width)}]]
close $record

write_db $build/2_1_floorplan.odb
