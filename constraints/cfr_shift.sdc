# Jabuticaba-CFR, scan shift mode

# Clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# Test mode
# The tester holds scan_en and test_mode high for the whole shift, which selects the scan inputs of the
# flip-flops, opens the clock gates and takes the reset synchronizers out of the reset paths.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high with scan_en for the same shift
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Chains 0 to 6 and the core's ports on clk
set core_inputs [get_ports {rst_n scan_en test_mode s_axis_tvalid s_axis_tdata[*] sf_strobe obs_in_valid obs_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] obs_out_valid obs_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Chain 7 and the ring's ports on ring_clk
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_sof ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
