source [file dirname [info script]]/../flow/settings.tcl
# the placed design with its spare cells, or the database named in CHECK_DATABASE
set database $build/3_1_spares.odb
if {[info exists ::env(CHECK_DATABASE)]} { set database $::env(CHECK_DATABASE) }
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc check {ok text} {
    global misses
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr misses
    }
}
proc um {value} { global dbu; expr {double($value) / $dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
check [expr {abs($die_width / $die_height - 4.0) < 0.01}] \
    [format "die %.2f x %.2f um is 4:1 with the long edges north and south" $die_width $die_height]

# utilization
set recorded [dict create]
set record [open $reports/floorplan.txt]
foreach line [split [read $record] \n] { if {[llength $line] >= 2} { dict set recorded [lindex $line 0] [lindex $line 1] } }
close $record
set at_floorplan [dict get $recorded utilization]
check [expr {abs($at_floorplan - $utilization) < 0.015}] \
    [format "utilization at the floorplan %.1f%% is within 1.5 points of %.1f%%" [expr {100 * $at_floorplan}] [expr {100 * $utilization}]]
check [expr {abs([dict get $recorded core_area_um2] - $core_area) < 1.0}] "core area is the one the floorplan recorded"
# fill cells are no placed logic: an ECO's database keeps the final layout's fill
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
check [expr {$used / $core_area < $utilization + 0.08}] \
    [format "utilization after placement %.1f%% is less than 8 points over the floorplan's" [expr {100 * $used / $core_area}]]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
check [expr {[llength $macros] == 8}] "eight $sram_master macros"
set columns {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_bank([0-3])\.} $name -> bank] || ![regexp {\.u_(north|south)\.} $name -> side]} {
        check 0 "$name names its bank and row"
        continue
    }
    if {$side eq "north"} {
        check [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}] "$name is R0 at the north core edge"
    } else {
        check [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] "$name is MX at the south core edge"
    }
    dict lappend columns $bank [$box xMin]
}
set order {}
foreach bank {0 1 2 3} {
    set lefts [lsort -unique [dict get $columns $bank]]
    check [expr {[llength $lefts] == 1}] "bank $bank's two macros share a column"
    lappend order [lindex $lefts 0]
}
check [expr {$order eq [lsort -integer $order]}] "banks 0 to 3 lie west to east"

# central gap and band
set gap_left -inf
set gap_right inf
set band_bottom -inf
set band_top inf
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] < $die_width / 2} { set gap_left [expr {max($gap_left, [um [$box xMax]])}] }
    if {[um [$box xMin]] > $die_width / 2} { set gap_right [expr {min($gap_right, [um [$box xMin]])}] }
    if {[$inst getOrient] eq "MX"} { set band_bottom [expr {max($band_bottom, [um [$box yMax]])}] }
    if {[$inst getOrient] eq "R0"} { set band_top [expr {min($band_top, [um [$box yMin]])}] }
}
check [expr {$gap_right - $gap_left > 100}] [format "central gap %.1f um wide" [expr {$gap_right - $gap_left}]]

# keep-outs: no cell within the halo of a macro or on a blockage
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $sram_halo}] [expr {[um [$box yMin]] - $sram_halo}] \
        [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_halo}]]
}
set blockages [$block getBlockages]
check [expr {[llength $blockages] >= 4}] "[llength $blockages] placement blockages over the macro rows"
foreach blockage $blockages {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
            incr intruders
            break
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells in the macro halos and blockages"

# pins
proc pin_shape {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
set sides {
    north {pix_* ahb_* clk hclk rst_n test_mode scan_en scan_in*}
    south {diff_* scan_out*}
    west {west_*}
    east {east_*}
}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    set shape [pin_shape $name]
    if {$side eq "" || ![llength $shape]} {
        check 0 "$name has a side and a shape"
        continue
    }
    lassign $shape layer left bottom right top
    switch $side {
        north { set ok [expr {$top == $die_height && $left >= $gap_left && $right <= $gap_right}] }
        south { set ok [expr {$bottom == 0 && $left >= $gap_left && $right <= $gap_right}] }
        west { set ok [expr {$left == 0 && $bottom >= $band_bottom && $top <= $band_top}] }
        east { set ok [expr {$right == $die_width && $bottom >= $band_bottom && $top <= $band_top}] }
    }
    if {!$ok} { check 0 "$name lies on the $side edge [expr {$side in {north south} ? {in the central gap} : {beside the band}}]" }
    incr counted
}
check [expr {$counted > 0}] "$counted signal pins on their interface's edge"

# cascade partners
set partners 0
foreach bterm [$block getBTerms] {
    set east [$bterm getName]
    if {![regsub {^east_} $east west_ west]} continue
    set east_shape [pin_shape $east]
    set west_shape [pin_shape $west]
    lassign $east_shape east_layer east_left east_bottom east_right east_top
    lassign $west_shape west_layer west_left west_bottom west_right west_top
    set same [expr {[llength $west_shape] && $east_layer eq $west_layer && $east_bottom == $west_bottom
        && $east_top == $west_top && abs(($east_right - $east_left) - ($west_right - $west_left)) < 1e-6}]
    if {!$same} { check 0 "$west has the offset, layer and size of $east" }
    incr partners
}
check [expr {$partners == 19}] "$partners cascade pins match their west partners"

# cascade port registers beside their pins, by wire length along x and y
set registered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(west|east)_} $name]} continue
    set registers [lindex [port_registers $bterm] 0]
    set shape [pin_shape $name]
    if {[llength $registers] != 1 || ![llength $shape]} {
        check 0 "$name has a pin and one register, not [llength $registers]"
        continue
    }
    set register [lindex $registers 0]
    set box [$register getBBox]
    lassign $shape layer left bottom right top
    set distance [expr {abs([um [expr {[$box xMin] + [$box xMax]}]] - $left - $right) / 2
        + abs([um [expr {[$box yMin] + [$box yMax]}]] - $bottom - $top) / 2}]
    check [expr {$distance <= $cascade_reach}] \
        [format "%s is %.1f um from its register %s, at most %.0f um" $name $distance [$register getName] $cascade_reach]
    incr registered
}
check [expr {$registered == 38}] "$registered cascade pins with their registers found"

# routing and grid layers
lassign [split $signal_layers -] lowest highest
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
check [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level && $highest eq "Metal5"}] \
    "signals routed on $signal_layers, within Metal1 to Metal5"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set shape [pin_shape [$bterm getName]]
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_level} { incr high_pins }
}
check [expr {$high_pins == 0}] "$high_pins signal pins above $top_signal_layer"
set grid_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { dict set grid_layers [$layer getName] 1 }
        }
    }
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set highest_grid [lindex [lsort -integer [lmap layer [dict keys $grid_layers] { [$tech findLayer $layer] getRoutingLevel }]] end]
check [expr {$highest_grid == $supply_level}] "the grid's top layer is $top_supply_layer"
check [expr {![dict exists $grid_layers TopMetal2]}] "TopMetal2 is left to the chip"
foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq $top_supply_layer} { incr pins } }
        }
    }
    check [expr {$pins > 0}] "$net has $pins pin shapes on $top_supply_layer"
}

# spare cells
# A group holds spare_cells and the ties for their inputs, spare_tie_fanout to a tie.
set expected {}
set inputs 0
dict for {name count} $spare_cells {
    dict set expected $name $count
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs $count }
    }
}
dict set expected $spare_tie [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_c\d+_r\d+)_} $name -> group]} {
        check 0 "spare $name belongs to a group"
        continue
    }
    dict lappend groups $group $inst
}
set complete {}
dict for {group insts} $groups {
    set counts {}
    foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
    set same [expr {[dict size $counts] == [dict size $expected]}]
    dict for {name count} $expected {
        if {![dict exists $counts $name] || [dict get $counts $name] != $count} { set same 0 }
    }
    if {$same} {
        lappend complete $group
    } else {
        check 0 "$group holds [lsort -stride 2 $counts], not [lsort -stride 2 $expected]"
    }
}
set needed [expr {$spare_columns * $spare_band_rows}]
check [expr {[llength $complete] >= $needed}] \
    "[llength $complete] complete spare groups of [dict size $expected] cell types, at least $needed"

# ties and open outputs
proc spare_tie_of {net} {
    global spare_tie
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set drivers {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$term getInst] }
    }
    if {[llength $drivers] != 1} { return "" }
    set inst [lindex $drivers 0]
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_tie} { return "" }
    return $inst
}
# A spare that an ECO has joined to the logic (an input off its ties, or its output driving a
# load) is used: it is counted, per group and kind, and the checks below hold the rest.
proc spare_used {inst} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "INPUT" && [spare_tie_of $net] eq ""} { return 1 }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 1
        }
    }
    return 0
}
set untied 0
set driving 0
set overloaded 0
set flops 0
set clocks_tied 0
set used {}
set used_kinds {}
set free 0
dict for {group insts} $groups {
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master getName] ne $spare_tie && [spare_used $inst]} {
            dict lappend used $group [$inst getName]
            dict incr used_kinds [$master getName]
            continue
        }
        if {[$master getName] ne $spare_tie} { incr free }
        if {[$master getName] eq $spare_tie} {
            set loads 0
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                foreach term [[$output getNet] getITerms] {
                    if {[$term getInst] eq $inst} continue
                    if {![string match spare_* [[$term getInst] getName]]} { incr overloaded }
                    incr loads
                }
            }
            if {$loads > $spare_tie_fanout} { incr overloaded }
            continue
        }
        set sequential [$master isSequential]
        incr flops $sequential
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$term getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tied [expr {[spare_tie_of $net] ne ""}]
                if {!$tied} { incr untied }
                if {$sequential && [$mterm getSigType] eq "CLOCK"} { incr clocks_tied $tied }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                incr driving
            }
        }
    }
}
set used_count [tcl::mathop::+ 0 {*}[lmap {group names} $used { llength $names }]]
puts [format "spares: %d used in %d groups (%s), %d free" $used_count [dict size $used] \
    [join [lmap {name count} [lsort -stride 2 $used_kinds] { format "%s %d" $name $count }] ", "] $free]
dict for {group names} $used { puts "spares: $group uses [lsort $names]" }
check [expr {$untied == 0}] "$untied inputs of free spares not tied by a spare tie cell"
check [expr {$overloaded == 0}] "$overloaded spare ties that drive other cells or more than $spare_tie_fanout inputs"
check [expr {$driving == 0}] "$driving outputs of free spares connected"
check [expr {$flops > 0 && $clocks_tied == $flops}] "$clocks_tied of $flops free spare flip-flop clocks tied"

# A free spare flip-flop with its scan input, enable and output on ties and open is in no chain.
# Once the chains are stitched, their list may name only used spare flip-flops.
if {[file exists $reports/scan_chains.txt] && [file mtime $reports/scan_chains.txt] >= [file mtime $database]} {
    set channel [open $reports/scan_chains.txt]
    set listed [regexp -all -inline -line {^flop \S+ \S+ (spare_\S+)} [read $channel]]
    close $channel
    set used_names [concat {*}[dict values $used]]
    set stray 0
    foreach {line name} $listed { if {$name ni $used_names} { incr stray } }
    check [expr {$stray == 0}] "$stray free spare flip-flops in the scan chain list, [expr {[llength $listed] / 2}] listed"
}

# reach from every logic cell to its nearest complete group
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
foreach group $complete {
    set insts [dict get $groups $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set reach 0.0
set farthest none
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    lassign [centre $inst] x y
    set nearest inf
    foreach point $centres {
        lassign $point group_x group_y
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
    }
}
check [expr {$reach <= $spare_reach}] \
    [format "largest distance from a logic cell to its nearest spare group %.1f um (%s), at most %.0f um" \
    $reach $farthest $spare_reach]

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
