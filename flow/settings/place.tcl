# Placement settings

# Target density of the global placer. With the channel strips and the bay above u_log closed to it, the
# cells need about 61% of the area left open, more than the 0.55 that spread them before; uniform spreads
# them evenly over that area, as the raised target did, and follows the final revision's growth.
set placement_density uniform

# Cells swell where global routes crowd, above all at the mouths of the SRAM channels
set routability_driven 1

# Paths reported from the placed design
set report_path_count 10
