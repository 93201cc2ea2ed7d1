# Jabuticaba-CFR, functional mode of the 150 MHz speed grade (release 3.0): the core period and every bound
# of one core period are 6.666 ns, and the rest is as in cfr_func.sdc

# Clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample input and subframe strobe (west)
set_input_delay {*}$core -max 2.7 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay {*}$core -max 3.4 [get_ports sf_strobe]
set_input_delay {*}$core -min 0.0 [get_ports sf_strobe]

# Sample output (east)
set_output_delay {*}$core -max 2.7 [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*]}]

# Observation bus (north in, south out)
set_input_delay {*}$core -max 4.1 [get_ports {obs_in_valid obs_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {obs_in_valid obs_in_data[*]}]
set_output_delay {*}$core -max 3.4 [get_ports {obs_out_valid obs_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {obs_out_valid obs_out_data[*]}]

# Register ring (north)
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]

# Resets
# Each raw reset is sampled by its own domain's synchronizer, and with test_mode high it also reaches the
# register clears. It is given its clock's edge only so that every input has a delay.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# A raw reset is asynchronous to both clocks. Its paths are bounded to one core period, so that an assertion
# is seen in a known cycle.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A raw reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan chains
# Chains 0 to 6 hold the clk registers and chain 7 the ring_clk registers. The chain ports carry no data in
# functional operation; they get the sample ports' budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.7 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.7 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 2.7 [get_ports scan_in[7]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring -max 2.7 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[7]]

# Test mode
# Functional operation holds test_mode low. The layout flow reads this file without the sign-off's mode
# variable and leaves test_mode free, so that its timing repair also covers the reset bypass that test_mode
# opens for the tester.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
}

# Test controls
# scan_en and test_mode follow no clock: the tester changes scan_en only between shift and capture, and
# test_mode not at all in functional operation. They are given the core clock's edge only so that every
# input has a delay.
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
# The test control trees are bounded to one core period, so that they settle within a capture cycle.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# The test controls are asynchronous to both clocks, so they have no hold relation to them.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Crossings between clk and ring_clk
# Every crossing passes the ring bridge: its toggles go to two-stage synchronizers, and its payload is held
# stable while a toggle is in flight and is taken at least two edges after the toggle lands. Each path that
# one clock launches into a bridge register of the other clock is bounded to one core period, which keeps
# the payload ahead of its toggle.
foreach {launch capture} {ring_clk clk clk ring_clk} {
    set captured [lmap register [all_registers -clock $capture -cells] {
        if {![string match {u_ring_bridge.*} [get_full_name $register]]} continue
        set register
    }]
    if {![llength $captured]} {
        error "no register of the ring bridge is clocked by $capture"
    }
    # toggles, payload and the joint reset of the bridge
    set_max_delay 6.666 -ignore_clock_latency -from [get_clocks $launch] -to $captured
    # the two clocks are asynchronous, so there is no hold relation between them
    set_false_path -hold -from [get_clocks $launch] -to $captured
}
