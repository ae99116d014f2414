source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 16.0 [get_ports hclk]
set_clock_uncertainty -setup 0.48 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_load 0.01 [get_ports {west_* east_*}]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# pixel input
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$core -max 3.0 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.0 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# differences
set diff_outputs [get_ports {diff_valid diff_data[*] diff_sof diff_eol}]
set_output_delay {*}$core -max 3.4 $diff_outputs
set_output_delay {*}$core -min 0.0 $diff_outputs

# cascade
# The east outputs must arrive within 3.0 ns of the clock (an output delay of 8.51 - 3.0 ns),
# tighter than their 3.0 ns budget, so that an abutted neighbour's west inputs, which are
# timed to 3.0 ns, are covered by this block's own check.
set west_inputs [get_ports {west_row_sync[*] west_count_valid west_count_tag[*] west_count[*]}]
set east_outputs [get_ports {east_row_sync[*] east_count_valid east_count_tag[*] east_count[*]}]
set_input_delay {*}$core -max 3.0 $west_inputs
# The west neighbour's east registers are clocked by another branch of the chip's tree and
# drive these inputs through abutted pins, where the chip can add no delay. A minimum of
# -0.5 ns lets the neighbour's clock arrive up to 0.5 ns earlier than this copy's.
set_input_delay {*}$core -min -0.5 $west_inputs
set_output_delay {*}$core -max 5.51 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 7.2 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 7.2 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test ports
# Chain 8 runs on the fabric clock and the other eight on the core clock.
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.25 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 4.25 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$fabric -max 4.25 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 4.25 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# core reset
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# The core reset is asserted asynchronously and released through its synchronizer, so its
# paths are bounded by one core period and carry no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# An access crosses as a request and an acknowledge, each through a two-flop synchronizer,
# and the other side reads the held index, write data and read data only once the
# handshake has passed. Each crossing is bounded by one core period and has no hold check.
# The exceptions name the two handshake synchronizers alone, because the fabric copy of
# the core reset state is fed from a fabric register and keeps its normal checks.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set core_synchronizer [get_pins -hierarchical *first_stage*/D -filter "full_name =~ *u_request_sync*"]
set fabric_synchronizer [get_pins -hierarchical *first_stage*/D -filter "full_name =~ *u_acknowledge_sync*"]
set fabric_held [get_cells -hierarchical {*request_index* *request_write* *request_data*}]
set core_held [get_cells -hierarchical {*response_data* *response_error*}]
set_max_delay 8.51 -ignore_clock_latency -from $fabric_registers -to $core_synchronizer
set_false_path -hold -from $fabric_registers -to $core_synchronizer
set_max_delay 8.51 -ignore_clock_latency -from $core_registers -to $fabric_synchronizer
set_false_path -hold -from $core_registers -to $fabric_synchronizer
set_max_delay 8.51 -ignore_clock_latency -from $fabric_held -to $core_registers
set_false_path -hold -from $fabric_held -to $core_registers
# The clock gates of the coefficient words and of PITCH and GAIN decode their enables from
# the held index, so the bound also runs to the clock gating checks of the core clock.
set_max_delay 8.51 -ignore_clock_latency -from $fabric_held -to [get_clocks clk]
set_false_path -hold -from $fabric_held -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from $core_held -to $fabric_registers
set_false_path -hold -from $core_held -to $fabric_registers

# memory test enable at the SRAMs
# The macro's Liberty has no timing check on A_BIST_EN. Both enables stay low for two cycles
# before and after each change of the collar's enable register, which gives the pin a whole
# cycle on either side of a change. The bound ignores clock latency, and the insertion window
# (2.15 to 2.55 ns at every sink) lets an SRAM clock pin be up to 0.40 ns earlier than the collar
# register, so a path that met one whole period could still reach the macro after its next edge.
# The path is therefore bounded to one core period less those 0.40 ns, 8.51 - 0.40 = 8.11 ns.
# The other BIST pins are timed by the macro's own checks against A_BIST_CLK, which shares
# A_CLK's net.
set collar_enables [get_cells -hierarchical *enable_pin* -filter "full_name =~ *_collar*"]
set_max_delay 8.11 -ignore_clock_latency -from $collar_enables -to [get_pins -hierarchical */A_BIST_EN]

# test inputs in functional operation
if {[info exists ::flow_test_inputs_free]} {
    # The layout flow leaves test_mode and scan_en free, so that its repairs also see the
    # shift paths. They are timed to the core clock and also reach the fabric registers,
    # and they hold still while either clock runs, so those paths get the crossing bound,
    # which also covers scan_en at the test enables of the fabric clock gates.
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to $fabric_registers
    set_false_path -hold -from [get_ports {test_mode scan_en}] -to $fabric_registers
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
} else {
    # Functional operation holds both test inputs at 0, which also removes the reset
    # synchronizer bypass from the core reset's paths.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
