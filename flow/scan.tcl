# every flip-flop becomes its scan twin
# The scan data pin takes the flop's own output until the chains are stitched, so that
# shifting holds each register and no input is left open.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
    }
    if {![dict exists $nets Q]} { error "scan: $name drives nothing" }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flip-flops swapped for their scan twins"
