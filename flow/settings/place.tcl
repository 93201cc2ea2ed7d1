# Placement settings

# Target density of the global placer. With the channel strips and the bay above u_log closed to it, the
# cells need about 61% of the area left open, more than the 0.55 that spread them before; uniform spreads
# them evenly over that area, as the raised target did, and follows the final revision's growth.
set placement_density uniform

# Cells swell where global routes crowd, above all at the mouths of the SRAM channels. The placer sees
# routes without the scan chains (3,859 flops), the clock trees and the repairs, which come later, so
# it swells cells once routes reach 90% of the capacity, not 100%.
set routability_driven 1
set routability_target 0.9

# Histogram registers in a region east of the mouth of channel 3, which both banks face. Left free,
# global placement counted their wires straight through u_hist1 and put them in the rows above it, so
# that their nets to the banks went round the east end of u_hist1 and back west along the bottom of the
# band. The region starts 10 um east of the column's halo and runs from 70 um under the lower bank's top
# edge to the upper bank's top edge.
set histogram_cells {u_histogram.*}
set histogram_banks {u_hist0.* u_hist1.*}
set histogram_region_gap 10.0
set histogram_region_width 200.0
set histogram_region_below 70.0

# Paths reported from the placed design
set report_path_count 10
