# Scan shift of the 133 MHz grade: shift.sdc with the crossing bound of one 7.50 ns core period
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.48 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# scan shift
# Shifting holds test_mode and scan_en at 1, which bypasses the core reset synchronizer
# and keeps every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# ports of the core clock
set core_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol west_* test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_ready diff_* east_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ports of the fabric clock
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready ahb_hresetn scan_in[8]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[8]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# core reset
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# The core reset is asynchronous to both clocks, so its paths are bounded by one core
# period and carry no hold check.
set_max_delay 7.50 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# The two chains of the fabric and core clocks never meet, and in functional capture an
# access crosses as a synchronized request and acknowledge with held index and data.
# Each crossing is bounded by one core period and has no hold check. The fabric copy of the
# core reset state is fed from a fabric register and keeps its normal checks.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set core_synchronizer [get_pins -hierarchical *first_stage*/D -filter "full_name =~ *u_request_sync*"]
set fabric_synchronizer [get_pins -hierarchical *first_stage*/D -filter "full_name =~ *u_acknowledge_sync*"]
set fabric_held [get_cells -hierarchical {*request_index* *request_write* *request_data*}]
set core_held [get_cells -hierarchical {*response_data* *response_error*}]
set_max_delay 7.50 -ignore_clock_latency -from $fabric_registers -to $core_synchronizer
set_false_path -hold -from $fabric_registers -to $core_synchronizer
set_max_delay 7.50 -ignore_clock_latency -from $core_registers -to $fabric_synchronizer
set_false_path -hold -from $core_registers -to $fabric_synchronizer
set_max_delay 7.50 -ignore_clock_latency -from $fabric_held -to $core_registers
set_false_path -hold -from $fabric_held -to $core_registers
# The clock gates of the coefficient words and of PITCH and GAIN decode their enables from
# the held index, so the bound also runs to the clock gating checks of the core clock.
set_max_delay 7.50 -ignore_clock_latency -from $fabric_held -to [get_clocks clk]
set_false_path -hold -from $fabric_held -to [get_clocks clk]
set_max_delay 7.50 -ignore_clock_latency -from $core_held -to $fabric_registers
set_false_path -hold -from $core_held -to $fabric_registers
