set design colusa_c2c
set build $::env(BUILD_DIR)
set reports $build/reports
set sdc_file $::env(FLOW_SDC)
# the flow times test_mode and scan_en free, where sign-off's functional mode holds them at 0
set ::flow_test_inputs_free 1
set threads $::env(THREADS)
# steps and options of the layout tool's own, as procedures that the stages call by name
if {[info exists ::env(LAYOUT_STEPS)]} { source $::env(LAYOUT_STEPS) }

# kit views, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
# The SRAM's Liberty states its data outputs' capacitance limit as 6.4e-14 in a library whose
# unit is the picofarad, so the flow read almost no room where sign-off reads 64 fF, and the
# placer's buffers on those outputs could sit far from the pin. The flow reads run-time copies
# in the build folder with the limit in picofarads.
proc sram_view {name} {
    global platform build
    set channel [open $platform/lib/$name]
    set text [read $channel]
    close $channel
    set count [regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\1"0.064"} text]
    if {$count != 1} { error "settings: $name has $count capacitance limits in farads, not one" }
    file mkdir $build/sram_views
    set copy $build/sram_views/$name
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [sram_view ${sram_master}_slow_1p08V_125C.lib]]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [sram_view ${sram_master}_fast_1p32V_m55C.lib]]
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [sram_view ${sram_master}_typ_1p20V_25C.lib]]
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
# The compact outline is the smallest 4:1 die whose macro rows leave room in the central gap
# for the north pins at 0.96 um: 224 rows, 3386.88 by 846.72 um. Its utilization follows
# from the rows and is no longer set: 62.9% at the floorplan, against the 52% start of the
# specification's outline, which releases 1.0 to 3.0 keep.
set die_rows 224
set utilization 0.629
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
# The 177 north pins take every second Metal4 track to fit between the halos of the
# central gap; the south row keeps release 3.0's pitch.
set pin_pitch_north 0.96
set pin_pitch_south 1.92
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
# The capture registers of each macro's read data are held in a strip this deep along the
# macro's pin edge, outside its halo. In the compact outline the placer drew them towards the
# crossbar, up to 454 um from their pins, and repair put inverter pairs on the read path.
set capture_strip 80.0
# The cascade port registers are held in a strip this wide along their own edge, over the
# rows of the cascade pins and as far again above and below them, so that each stays within
# cascade_reach of its pin. Release 4.0's placer set the east output registers beside the
# west inputs, and the port path crossed the band. The placer draws the registers to the
# strip's inner side, and at 80 um some came 122 um from their pins.
set cascade_strip 50.0
set cascade_reach 100.0
set cascade_pull 70.0
set tie_separation 1.0

# spare cells
# A group holds these cells, and tie cells for their inputs, each driving at most the
# kit's fanout limit.
set spare_cells {
    sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1
    sg13g2_or2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_xor2_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_band_rows 3
# 17 columns, 198.04 um apart, put column 8 on the centre of the central gap, where it
# also carries one group in each notch; with 16 no column falls in the gap.
set spare_columns 17
set spare_reach 200.0
set spare_group_width 27.0

# scan chains
set core_chains 8
set scan_column_width 40.0
set scan_port_buffer sg13g2_buf_4

# clock tree
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8
# The window leaves 0.35 ns on the flow's aim, and each macro's clock arrives about 0.2 ns
# before its capture registers, at the window's early end, so the registers take what is
# left. At 0.25 ns on estimates the routed registers spread over 0.32 ns and the earliest
# capture registers came 0.05 ns after their macro; at 0.12 ns they spread over 0.21 ns and
# came 0.17 to 0.24 ns after it.
set tree_max_skew 0.12
set insertion_window {2.0 2.7}
# The root chain is first sized on placement estimates. With the vias at the LEF's
# resistance the routed middle of the spread came out 0.21 ns later than the estimate (0.1 ns
# with the platform's via values), and the trim can add stages but remove only those of the
# chain, so the chain aims that much below the window's middle. The ECO stage then trims it
# at the port on the routed wires.
set insertion_target 2.14
set trim_tolerance 0.03
set routed_trim_rounds 4
# Each end of the routed spread must also keep this much inside the window, as the own
# insertion check requires, so a wide spread tightens the tolerance of the trim.
set insertion_end_margin 0.175
set root_ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set root_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set insertion_skew 0.6
set root_driver sg13g2_buf_8
# SRAM clock pins before the latest sink of the tree, on placement estimates, so that the
# capture registers are clocked late against their macros (design plan, 133 MHz grade)
set read_clock_lead_placed 0.30
set sram_clock_driver sg13g2_buf_8
# On the routed wires the ECO stage sets each macro's clock read_clock_lead before the
# latest of its own capture registers, less at most sram_trim_tolerance, and no earlier than
# the window's end margin.
set read_clock_lead 0.33
set sram_trim_tolerance 0.01
# The aim also stays this much later than the latest register less the window's room, so
# that the macros' trims and the root trim's tolerance keep the spread inside the margins.
set sram_floor_margin 0.03
set sram_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set sram_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margin 0.1
# Sign-off extracts the fast corner with less wire capacitance than the flow's nominal
# rules, and a write-data path into an SRAM with +0.002 ns of hold in the flow missed by
# 0.071 ns at sign-off. The ECO stage repairs hold under this floor as if it missed.
set eco_hold_floor 0.08
# Setup repair works on every path under this slack. At 0.1 ns it left the buffers on the
# SRAM data outputs at the smallest size, driving three capture registers across the
# channel with a 0.47 ns slew, and the read path closed at +0.76 ns at sign-off; at 0.9 ns
# they are sized up and the read path gains about 0.27 ns.
set setup_margin 0.9
# The ECO stage repairs setup on every path under this floor on the routed wires.
set eco_setup_floor 0.1

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route_floor -0.2
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# hand-off views
# inputs that the constraints bound by a set_max_delay alone
set bounded_inputs {rst_n}

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# via resistance
# The platform's wire values give every via layer a tenth of the technology LEF's resistance
# (Via1 to Via4 2 ohm a cut against 20, TopVia1 0.4 against 4.0, TopVia2 0.22 against 2.2),
# and the database keeps what they set, so the flow's estimates and its extraction both
# read the vias at those values, where sign-off's extraction reads the LEF's. On release
# 5.0's layout that put the clock arrivals 0.07 to 0.19 ns earlier in the flow than at
# sign-off, the more the longer the branch (run record "Extraction correlation of release
# 5.1"). The LEF's values are set again behind the platform's.
proc lef_cut_resistances {lef} {
    set channel [open $lef]
    set values {}
    set layer ""
    set cut 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        }
    }
    close $channel
    foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $values $layer]} { error "settings: $lef gives no resistance for the cut layer $layer" }
    }
    return $values
}
set cut_resistances [lef_cut_resistances $tech_lef]

# the platform's wire values, then the vias at the LEF's resistance (set_layer_rc takes
# kilo-ohms, as the platform's file does)
proc set_wire_values {} {
    global platform cut_resistances
    source $platform/setRC.tcl
    dict for {layer ohms} $cut_resistances {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistances {
        set held [[$tech findLayer $layer] getResistance]
        if {abs($held - $ohms) > 1e-6 * $ohms} { error "settings: $layer holds $held ohm, not the LEF's $ohms" }
    }
}

proc open_design {database} {
    global slow_libs sdc_file platform threads dont_use
    set_thread_count $threads
    read_db $database
    foreach lib $slow_libs { read_liberty $lib }
    read_sdc $sdc_file
    set_wire_values
    set_dont_use $dont_use
}

# slow and fast corners in one session, for setup at the first and hold at both
proc open_corners {database} {
    global slow_libs fast_libs sdc_file platform threads dont_use
    set_thread_count $threads
    read_db $database
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    read_sdc $sdc_file
    set_wire_values
    set_dont_use $dont_use
}

# routed parasitics at the corners
# The slow corner is timed with 12% more wire capacitance than the extraction gives and the
# fast corner with 12% less, the spread of the max and min RC corners at sign-off. With the
# nominal extraction at both, a wire-bound path from a lane to the correlator read 0.26 ns
# better in the flow than at sign-off.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_spefs {spef} {
    global corner_capacitance
    dict for {corner factor} $corner_capacitance {
        set copy [file rootname $spef]_$corner.spef
        set source [open $spef r]
        set target [open $copy w]
        set unit_seen 0
        while {!$unit_seen && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> scale unit]} {
                set line "*C_UNIT [expr {$scale * $factor}] $unit"
                set unit_seen 1
            }
            puts $target $line
        }
        if {!$unit_seen} { error "read_corner_spefs: no *C_UNIT line in $spef" }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $copy
    }
}

# The register behind a port, found from the port's net: forward from an input through
# repeaters to the registers that it feeds, back from an output to the register that drives
# it. Returns the registers and the repeaters on the way, which count as buffers, inverters
# and delay cells alike (one signal input, one output, no state).
proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend directions [$mterm getIoType] }
    }
    expr {[lsort $directions] eq {INPUT OUTPUT}}
}
proc port_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set toward [expr {$forward ? "INPUT" : "OUTPUT"}]
    set away [expr {$forward ? "OUTPUT" : "INPUT"}]
    set registers {}
    set repeaters {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne $toward} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            } elseif {[repeater $inst] && $inst ni $repeaters} {
                lappend repeaters $inst
                foreach other [$inst getITerms] {
                    if {[[$other getMTerm] getIoType] eq $away && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    list [lsort -unique $registers] $repeaters
}

# clock arrival at each sink of a clock, register and macro pins alike, early and late
proc clock_arrivals {clock corner} {
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock_arrivals: no arrival of $clock at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name $pin] [list $early $late]
    }
    return $arrivals
}

# hold repair with delay cells alone
# Buffers are barred while hold is repaired, so that each short path is padded by a delay
# cell and the buffers stay for slew and setup. Setup repair pads hold of its own after it
# changes the tree or moves cells, with buffers (16 buf_1 hold cells in the first compact
# run): those are made the smallest delay cell first, where setup has room for it.
set hold_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_delay_cell sg13g2_dlygate4sd1_1
set hold_swap_setup_room 1.0
proc hold_buffers_to_delay_cells {} {
    global hold_barred hold_delay_cell hold_swap_setup_room
    set delay_master [[ord::get_db] findMaster $hold_delay_cell]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] ni $hold_barred} continue
        set slack [get_property [get_pins [$inst getName]/X] slack_max]
        if {$slack eq "" || $slack < $hold_swap_setup_room} continue
        $inst swapMaster $delay_master
        incr swapped
    }
    puts "hold: $swapped hold buffers made $hold_delay_cell"
}
proc repair_hold {margin} {
    global hold_barred
    hold_buffers_to_delay_cells
    set_dont_use $hold_barred
    repair_timing -hold -hold_margin $margin
    unset_dont_use $hold_barred
}

# worst and total slack at both corners
proc record_timing {file} {
    set summary [open $file w]
    foreach corner {slow fast} {
        puts $summary "setup_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -max]]"
        puts $summary "hold_wns_ns_$corner [format %.3f [sta::worst_slack -scene $corner -min]]"
    }
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    close $summary
}

# insertion delay and skew of both clocks, as the midpoint of early and late arrival, with
# the SRAM clock pins apart; returns the misses of the window and skew at the slow corner
proc record_insertion {file} {
    global insertion_window insertion_skew
    lassign $insertion_window earliest latest
    set record [open $file w]
    puts $record "clock corner sinks insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns macro_min_ns macro_max_ns"
    set misses {}
    foreach clock {clk hclk} {
        foreach corner {slow fast} {
            set all {}
            set macros {}
            dict for {pin times} [clock_arrivals $clock $corner] {
                set time [expr {[tcl::mathop::+ {*}$times] / 2.0}]
                lappend all $time
                if {[string match */A_CLK $pin]} { lappend macros $time }
            }
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set macro_range "- -"
            if {[llength $macros]} {
                set macro_range [format "%.3f %.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
            }
            puts $record [format "%s %s %d %.3f %.3f %.3f %.3f %s" $clock $corner [llength $all] $low $high $mean \
                [expr {$high - $low}] $macro_range]
            if {$corner ne "slow"} continue
            if {$low < $earliest || $high > $latest} { lappend misses [format "%s insertion %.3f to %.3f ns" $clock $low $high] }
            if {$high - $low > $insertion_skew} { lappend misses [format "%s skew %.3f ns" $clock [expr {$high - $low}]] }
        }
    }
    foreach miss $misses { puts $record "miss $miss" }
    close $record
    return $misses
}
