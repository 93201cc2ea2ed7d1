# Floorplan settings

# Outline in microns; the rows snap the core to whole sites and rows
set core_width 1330.0
set core_height 1150.0
set core_margin 10.0

# The strip between the die's west edge and the column is the only way past the column for north-south
# wires besides the observation channel. Without it the channels' overflow at global route tripled. At
# 10 um the nets between channel 3 and the north band overfilled it once the clock tree and the timing
# repair stood, so it is 40 um wide.
set core_margin_west 40.0

# SRAM column against the west edge, listed from the south edge up.
# Each entry is an instance pattern, the macro, its orientation and the space above it.
# R0 has its pins on the south edge, MX on the north edge. With two generators there are six SRAMs,
# and the two histogram banks face each other across channel 3.
set column_gap_back_to_back 6.0
set channel_width 80.0
set macro_column {
    {u_delay.*             RM_IHPSG13_2P_256x32_c2_bm_bist MX channel}
    {u_gen?0?.u_pulse.*  RM_IHPSG13_1P_64x64_c2_bm_bist  R0 back}
    {u_gen?1?.u_pulse.*  RM_IHPSG13_1P_64x64_c2_bm_bist  MX channel}
    {u_log.*               RM_IHPSG13_1P_64x64_c2_bm_bist  R0 back}
    {u_hist0.*             RM_IHPSG13_2P_256x32_c2_bm_bist MX channel}
    {u_hist1.*             RM_IHPSG13_2P_256x32_c2_bm_bist R0 top}
}

# Keep-out around each macro
set macro_halo 10.0

# Rows along each pin edge of a channel, beyond the halo, for the SRAMs' ties and pin buffers. Global
# placement leaves these strips empty, as it does the bay above u_log: the logic it put there served other
# channels and the band, and its wires filled the mouth of channel 2. The middle of the channel is kept for
# wires: datapath logic placed there talked to the next channel through a 1.5 mm detour round the column.
set channel_strip 15.0

# Pins by edge, as port patterns. The observation bus enters and leaves just east of the column,
# the sample input at the west end of channel 1, and the sample output at the height of channel 2.
set pins_west {s_axis_* sf_strobe}
set pins_east {m_axis_*}
set pins_north_ring {ring_in_* ring_out_* ring_clk ring_rst_n}
set pins_north_core {clk rst_n}
set pins_north_obs {obs_in_*}
set pins_south_obs {obs_out_*}
set pins_south_test {scan_* test_mode}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set obs_pin_span 100.0
set pin_group_span 160.0

# Routing layers for signals
set signal_layer_low Metal2
set signal_layer_high Metal5

# Utilization targets: the base lands at 50% and the final revision, with 8% more cells, near 54%
set utilization_base_pct 50.0
# The base lands at the target within a point, since the outline is set in whole sites and rows
set utilization_tolerance_pct 1.0
set utilization_final_growth 1.08
set utilization_final_limit_pct 55.0
