# Clock tree settings

# The kit's fanout limit of 8 holds on clock nets too
set clock_fanout 8

# Skew bound of the register trees. Without it the tree builder spends skew on timing, which here
# spread the registers' latencies over 0.9 ns.
set clock_max_skew 0.1

# Buffer at the clock port that feeds the SRAM branch
set sram_root_buffer sg13g2_buf_8

# Hold slack that the repair keeps in hand, at both corners
set hold_margin 0.1

# Paths reported after the tree
set report_path_count 10

# Lead of the SRAM branch over the mean of the clk registers at the slow corner, and the least mean of
# the ring_clk registers against that of clk, both reached with buffers ahead of the trees' roots
set sram_lead 0.8
set sram_lead_tolerance 0.05
set ring_balance_tolerance 0.05
set root_delay_buffer sg13g2_buf_2
set root_delay_limit 16
