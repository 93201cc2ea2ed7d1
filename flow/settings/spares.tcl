# Spare cells of the final revision

# One cluster: the gates that the netlist uses most and that a metal change needs, and two flip-flops. Each
# entry is a master, a short name and the count. Flip-flops are the plain reset type, which the scan
# stitcher skips.
set spare_mix {
    sg13g2_nand2_1   nand2  3
    sg13g2_nor2_1    nor2   3
    sg13g2_inv_1     inv    2
    sg13g2_a21oi_1   a21oi  2
    sg13g2_o21ai_1   o21ai  2
    sg13g2_a22oi_1   a22oi  1
    sg13g2_xnor2_1   xnor2  1
    sg13g2_mux2_1    mux2   1
    sg13g2_buf_4     buf    1
    sg13g2_dfrbpq_1  dff    2
}

# Inputs held high, as master and pin; every other input is held low. With one input high, an AOI21 or
# OAI21 serves as a NAND or a NOR once its other two inputs are taken.
set spare_high_pins {
    sg13g2_a21oi_1 A2
    sg13g2_o21ai_1 B1
    sg13g2_a22oi_1 A2
    sg13g2_a22oi_1 B2
}

# The Liberty fanout limit is 8
set spare_tie_fanout 8

# Cells of a cluster lie in this many rows
set spare_cluster_rows 3

# About 1% of the final's cell area (565,000 um2 before the clock tree) goes to spares. A cluster takes 290 um2,
# and 22 clusters give 6,400 um2: 15 on a grid with a pitch of 220 um over the standard-cell area and 7 more
# beside the registers of the units that a late change most likely touches.
set spare_grid_pitch 220.0
set spare_grid_offset {110.0 110.0}
set spare_units {
    u_loop.*       3
    u_ring_node.*  2
    u_clipper.*    2
}
# The extra clusters of a unit sit on a circle round the mean place of its registers
set spare_unit_radius 60.0

# No cluster within this distance of the core's edge, or in front of a channel's mouth
set spare_edge_margin 10.0
set spare_mouth_depth 50.0
