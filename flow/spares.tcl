source [file dirname [info script]]/settings.tcl
open_design $build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set middle [expr {($core_left + $core_right) / 2}]

# band between the macro rows and central gap between the half rows, less the halos
set band_bottom $core_bottom
set band_top $core_top
set gap_left $core_left
set gap_right $core_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_bottom [expr {max($band_bottom, [um [$box yMax]] + $sram_halo)}]
    } else {
        set band_top [expr {min($band_top, [um [$box yMin]] - $sram_halo)}]
    }
    if {[um [$box xMax]] < $middle} {
        set gap_left [expr {max($gap_left, [um [$box xMax]] + $sram_halo)}]
    } else {
        set gap_right [expr {min($gap_right, [um [$box xMin]] - $sram_halo)}]
    }
}
puts [format "spares: band %.2f to %.2f um, central gap %.2f to %.2f um" $band_bottom $band_top $gap_left $gap_right]

# grid
# Rows and columns split the band evenly. The columns that fall in the central gap carry
# one more group in the gap's north part and one in its south part, whose logic lies
# outside the band.
set column_pitch [expr {($core_right - $core_left) / $spare_columns}]
set row_pitch [expr {($band_top - $band_bottom) / $spare_band_rows}]
set half_diagonal [expr {hypot($column_pitch / 2, $row_pitch / 2)}]
if {$half_diagonal > $spare_reach} {
    error [format "spares: a grid of %.1f by %.1f um leaves points %.1f um from a group" $column_pitch $row_pitch $half_diagonal]
}
set points {}
for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $column_pitch}]
    for {set row 1} {$row <= $spare_band_rows} {incr row} {
        lappend points [list $column $row $x [expr {$band_bottom + ($row - 0.5) * $row_pitch}]]
    }
    if {$x > $gap_left && $x < $gap_right} {
        lappend points [list $column 0 $x [expr {($core_bottom + $band_bottom) / 2}]]
        lappend points [list $column [expr {$spare_band_rows + 1}] $x [expr {($band_top + $core_top) / 2}]]
    }
}
puts [format "spares: %d groups, columns %.2f um and band rows %.2f um apart, %.1f um from a grid point at most" \
    [llength $points] $column_pitch $row_pitch $half_diagonal]

# row orientation by height
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# groups
# Cells are laid out in rows of at most spare_group_width round the grid point, and the
# ties take the inputs in order, spare_tie_fanout to a tie. A tie's net must not take the
# tie's own name, because a SPEF reader then reads the net's nodes as pins of the tie.
set tie_master [$db findMaster $spare_tie]
foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} { set tie_output [$term getName] }
}
set groups {}
foreach point $points {
    lassign $point column row x y
    set prefix [format "spare_c%02d_r%d" $column $row]
    set cells {}
    set inputs {}
    dict for {name count} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name in the kit" }
        regsub {^sg13g2_(.*)_\d+$} $name {\1} kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            lappend cells $inst
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend inputs $term }
            }
        }
    }
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        [$tie findITerm $tie_output] connect $net
        foreach term [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        set cells [linsert $cells [expr {2 * $index + 1}] $tie]
    }

    set lines {{}}
    set widths {0.0}
    foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {[lindex $widths end] > 0 && [lindex $widths end] + $width > $spare_group_width} {
            lappend lines {}
            lappend widths 0.0
        }
        lset lines end [concat [lindex $lines end] $inst]
        lset widths end [expr {[lindex $widths end] + $width}]
    }
    set line_y [expr {$core_bottom + round(($y - $core_bottom) / $row_height - [llength $lines] / 2.0) * $row_height}]
    foreach line $lines width $widths {
        set line_x [expr {$core_left + round(($x - $width / 2 - $core_left) / $site_width) * $site_width}]
        set origin_y [expr {round($line_y * $dbu)}]
        foreach inst $line {
            $inst setOrient [dict get $row_orient $origin_y]
            $inst setLocation [expr {round($line_x * $dbu)}] $origin_y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            set line_x [expr {$line_x + [um [[$inst getMaster] getWidth]]}]
        }
        set line_y [expr {$line_y + $row_height}]
    }
    dict set groups $prefix [list $x $y $cells]
}
global_connect

# legalize, and see how far the other cells went
set before {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set moved 0
set farthest 0.0
dict for {name location} $before {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    if {$x0 == $x1 && $y0 == $y1} continue
    incr moved
    set farthest [expr {max($farthest, [um [expr {hypot($x1 - $x0, $y1 - $y0)}]])}]
}
puts [format "spares: legalizing moved %d other cells, %.2f um at most" $moved $farthest]

# reach from every logic cell to its nearest group
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
set spare_area 0.0
set spare_count 0
dict for {prefix group} $groups {
    lassign $group x y cells
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] cell_x cell_y
        set sum_x [expr {$sum_x + $cell_x}]
        set sum_y [expr {$sum_y + $cell_y}]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spare_count
    }
    lappend centres [list $prefix [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set reach 0.0
set worst ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [centre $inst] x y
    set nearest inf
    foreach entry $centres {
        lassign $entry prefix group_x group_y
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set worst [$inst getName]
    }
}
puts [format "spares: %d cells in %d groups, %.1f um2; the farthest logic cell, %s, is %.1f um from a group" \
    $spare_count [dict size $groups] $spare_area $worst $reach]
if {$reach > $spare_reach} { error [format "spares: %s lies %.1f um from the nearest group" $worst $reach] }

set report [open $reports/spares.txt w]
puts $report "groups [dict size $groups]"
puts $report "cells $spare_count"
puts $report [format "area_um2 %.1f" $spare_area]
puts $report [format "column_pitch_um %.2f" $column_pitch]
puts $report [format "band_row_pitch_um %.2f" $row_pitch]
puts $report [format "reach_um %.1f" $reach]
puts $report "farthest_cell $worst"
puts $report "legalized_cells_moved $moved"
puts $report [format "legalized_move_max_um %.2f" $farthest]
foreach entry $centres {
    lassign $entry prefix x y
    puts $report [format "group %s %.2f %.2f" $prefix $x $y]
}
close $report

write_db $build/3_1_spares.odb
