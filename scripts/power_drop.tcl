set name power_drop
set database $::env(POWER_DATABASE)
set activity $::env(POWER_ACTIVITY)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "colusa_c2c_tb/dut"}]
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/power_sources.toml"}]
set work $::env(POWER_WORK)
set limit_pct 3.0
set annotated_share 0.95

proc fail {figure reason} {
    global name
    puts "FAIL $name $figure $reason"
    exit 1
}

# Any error of the tools ends in a FAIL line too.
if {[catch {

    source [file dirname [info script]]/../flow/settings.tcl
    foreach file [list $database $activity $sources_file] {
        if {![file exists $file]} { fail none "no file $file" }
    }
    file mkdir $work

    # design at the typical corner, as sign-off takes power
    # Functional operation holds test_mode and scan_en at 0, which the flow leaves free.
    unset ::flow_test_inputs_free
    set supply 1.20
    set_thread_count $threads
    read_db $database
    foreach lib $typical_libs { read_liberty $lib }
    read_sdc $sdc_file
    source $platform/setRC.tcl
    estimate_parasitics -placement

    # activity
    # The simulator names the nets of the flat netlist, not the pins of its cells, so each
    # net's toggles and time at 1 are given to every pin on it. Ports come from read_saif.
    # Only the nets of the design's own level are taken, not those inside models of macros.
    read_saif -scope $scope $activity
    set channel [open $activity]
    set duration_ns 0.0
    set scale 0.0
    set matched 0
    set unmatched 0
    set level {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns)\)$} $line -> count unit]} {
            set scale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
            set duration_ns [expr {$duration * $scale}]
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend level $instance
        } elseif {$line eq "(NET"} {
            lappend level NET
        } elseif {$line eq ")"} {
            set level [lrange $level 0 end-1]
        } elseif {[lindex $level end] eq "NET" && [join [lrange $level 0 end-1] /] eq $scope
                && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> net_name low high toggles]} {
            if {$duration_ns <= 0} { fail none "$activity gives no duration before its first net" }
            set net [get_nets -quiet [string map {\\ {} [ \\[ ] \\]} $net_name]]
            if {$net eq ""} {
                incr unmatched
                continue
            }
            set pins [get_pins -quiet -of_objects $net]
            if {![llength $pins]} continue
            set known [expr {$low + $high}]
            set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
            set_power_activity -pins $pins -density [expr {$toggles / $duration_ns}] -duty $duty
            incr matched
        }
    }
    close $channel
    with_output_to_variable annotation { report_activity_annotation }
    set counts {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { dict set counts $origin $count }
    }
    if {![dict exists $counts unannotated]} { fail none "report_activity_annotation gave no count of unannotated pins" }
    set pin_count [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {1.0 - double([dict get $counts unannotated]) / $pin_count}]
    puts [format "%s: %s on %s, %.1f us, %d nets matched, %d not, %.1f%% of %d pins annotated" $name \
        [file tail $activity] [file tail $database] [expr {$duration_ns / 1000}] $matched $unmatched \
        [expr {100 * $share}] $pin_count]
    if {$share < $annotated_share} {
        fail none [format "only %.1f%% of the pins have activity from %s" [expr {100 * $share}] $activity]
    }

    # power
    report_power > $work/power.txt
    report_power -instances [get_cells -filter "ref_name == $sram_master"] > $work/power_srams.txt
    set channel [open $work/power.txt]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w]
            || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_w]} {
        fail none "no total in $work/power.txt"
    }
    puts [format "%s: %.2f mW, %.2f mW of it in the SRAMs" $name [expr {$total_w * 1e3}] [expr {$macro_w * 1e3}]]

    # feed points where the chip's straps cross the block's supply pins
    set channel [open $sources_file]
    set rail ""
    set feeds {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
            dict set feeds $rail {}
        } elseif {$rail ne "" && [regexp {^\s*\["\w+",\s*([-\d.]+),\s*([-\d.]+)\],?$} $line -> x y]} {
            dict lappend feeds $rail [list $x $y]
        }
    }
    close $channel

    # static drop on each rail
    set worst_pct 0.0
    set worst_rail ""
    set misses {}
    foreach {rail volts} [list VDD $supply VSS 0.0] {
        if {![dict exists $feeds $rail] || ![llength [dict get $feeds $rail]]} { fail none "no feed points of $rail in $sources_file" }
        set channel [open $work/$rail.vsrc w]
        foreach feed [dict get $feeds $rail] { puts $channel [format "%s, %s, %s, %s" {*}$feed $pin_strap_width $volts] }
        close $channel
        set_pdnsim_net_voltage -net $rail -voltage $volts
        analyze_power_grid -net $rail -vsrc $work/$rail.vsrc -voltage_file $work/$rail.voltage.csv \
            -enable_em -em_outfile $work/$rail.current.csv

        set channel [open $work/$rail.voltage.csv]
        gets $channel
        set drop 0.0
        set place ""
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            set here [expr {abs([lindex $fields end] - $volts)}]
            if {$here > $drop} {
                set drop $here
                set place [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
            }
        }
        close $channel
        if {$place eq ""} { fail none "no pin voltages of $rail in $work/$rail.voltage.csv" }
        set pct [expr {100 * $drop / $supply}]
        puts [format "%s: %s drop %.3f mV, %.3f%%, at %s" $name $rail [expr {$drop * 1e3}] $pct $place]
        if {$pct > $worst_pct} {
            set worst_pct $pct
            set worst_rail $rail
        }
        if {$pct > $limit_pct} { lappend misses [format "%s %.3f%% over %.1f%%" $rail $pct $limit_pct] }
    }

    # verdict
    set figure [format "%.3f%% %s, %.2f mW" $worst_pct $worst_rail [expr {$total_w * 1e3}]]
    if {[llength $misses]} { fail $figure "([join $misses ", "])" }
    puts "PASS $name $figure, each rail within $limit_pct%"

} message]} {
    fail none [lindex [split $message \n] 0]
}
