# Reset tree settings of the final revision

# Each reset tree by name, with the last stage of its synchronizer. The tree starts at the mux behind that
# stage whose select comes from the test mode port.
set reset_trees {
    core u_core_reset.stage2*
    ring u_ring_reset.stage2*
}
set reset_test_port test_mode

# Loads per cell, the kit's fanout limit
set reset_tree_fanout 8

# Buffers by level from the leaves up; a level above the list takes its last entry. In the core tree the
# nets of the four levels span up to about 0.5, 0.5, 1 and 1.2 mm (half the perimeter of their pins).
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# Top cell of the branch for loads that take the reset inverted
set reset_tree_inverter sg13g2_inv_4
