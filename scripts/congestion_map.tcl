# Capacity and usage of every gcell and signal layer as the global router left them in the
# database, with the die and the macros, for scripts/congestion_picture.py. Usage counts what
# the router takes from a gcell, the tracks that its layer adjustments hold back included.
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CONGESTION_DATABASE)] ? $::env(CONGESTION_DATABASE) : "$build/5_1_global_route.odb"}]
set out [expr {[info exists ::env(CONGESTION_MAP)] ? $::env(CONGESTION_MAP) : "$build/reports/congestion_map.tsv"}]
set layers {Metal2 Metal3 Metal4 Metal5}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion_map: $database holds no global route" }
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} { error "congestion_map: the gcell grid of $database is empty" }
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set channel [open $out.[pid] w]
puts $channel "# written by scripts/congestion_map.tcl from $database"
puts $channel [format "die\t%.3f\t%.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "macro\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]]
}
set directions {}
foreach name $layers {
    set layer [$tech findLayer $name]
    lappend directions [string tolower [$layer getDirection]]
}
puts $channel "layers\t[join $layers \t]"
puts $channel "directions\t[join $directions \t]"

set used 0
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    set x0 [expr {double([lindex $xs $column]) / $dbu}]
    set x1 [expr {double([lindex $xs [expr {$column + 1}]]) / $dbu}]
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
        set y0 [expr {double([lindex $ys $row]) / $dbu}]
        set y1 [expr {double([lindex $ys [expr {$row + 1}]]) / $dbu}]
        set fields [list gcell $column $row [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
        foreach name $layers {
            set layer [$tech findLayer $name]
            set usage [$grid getUsage $layer $column $row]
            lappend fields [format %g [$grid getCapacity $layer $column $row]] [format %g $usage]
            if {$usage > 0} { incr used }
        }
        puts $channel [join $fields \t]
    }
}
close $channel
if {!$used} { error "congestion_map: no gcell of $database has any usage" }
file rename -force $out.[pid] $out
puts "congestion_map: [expr {[llength $xs] - 1}] by [expr {[llength $ys] - 1}] gcells written to $out"
