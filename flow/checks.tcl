source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $build/3_1_spares.odb
foreach lib $slow_libs { read_liberty $lib }

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

# constraints that name nothing
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing|is dropped|names nothing)} $line]} {
        fail "constraints: $line"
    }
}
set_wire_values
estimate_parasitics -placement

# unconstrained endpoints and unclocked registers
# The spare flip-flops' clocks are tied, so check_setup lists their clock pins as
# unclocked. A warning passes only when every pin under it is a spare's.
with_output_to_variable text { check_setup -verbose }
set warnings {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[string match Warning:* $line] || ![llength $warnings]} {
        lappend warnings [list $line {}]
    } else {
        lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
    }
}
foreach warning $warnings {
    lassign $warning heading pins
    set others [lsearch -all -inline -not $pins spare_*]
    if {[llength $pins] && ![llength $others]} continue
    fail "timing setup: $heading"
    foreach pin $others { fail "timing setup:   $pin" }
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "macros: [llength $macros] placed, 8 expected" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macros: $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macros: $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set rival [$other getBBox]
        if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax] && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
            fail "macros: $name overlaps [$other getName]"
        }
    }
}

# cells on legal sites
if {[catch {check_placement -verbose} message]} { fail "placement: $message" }

# supplies
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        set want [expr {[[$term getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL"} {
            fail "supply: [$inst getName]/[[$term getMTerm] getName] is not connected"
        } elseif {[$net getName] ne $want} {
            fail "supply: [$inst getName]/[[$term getMTerm] getName] is on [$net getName], not $want"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply: $net grid: $message" }
}

set report [open $reports/place_checks.txt w]
if {[llength $failures]} {
    puts $report [join $failures \n]
    close $report
    puts "checks: [llength $failures] failures, listed in $reports/place_checks.txt"
    exit 1
}
puts $report "constraints, timing setup, macros, placement and supplies pass"
close $report
