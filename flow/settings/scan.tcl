# Scan chain settings

# Chains by clock: the chain numbers that each clock's registers fill, in order from west to east
set scan_chains {
    clk {0 1 2 3 4 5 6}
    ring_clk {7}
}

# Registers of each kind of synchronizer, by their names in the RTL, from the first stage on. A
# synchronizer enters its chain whole and in this order, so no chain ends on a first stage.
set synchronizer_stages {
    {meta q}
    {stage0 stage1 stage2}
}

# Height of the bands that a chain crosses in turn, in microns
set scan_band_height 20.0

# Buffer behind each scan_in port
set scan_port_buffer sg13g2_buf_2

# scan_en tree: buffer and loads per buffer, within the kit's fanout limit
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
