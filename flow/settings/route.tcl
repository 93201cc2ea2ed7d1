# Routing settings

# Capacity held back on each layer, which leaves the detailed router room on the crowded lower layers.
# With the clock trees and the repairs in, 0.65 and 0.5 on Metal2 and Metal3 left 326 tracks of
# overflow at the channel mouths; these values leave seven.
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.15}

# Margins of the repairs on the global routes: slew in percent of its limits, hold in ns. No margin on
# load: the 1P SRAM's Liberty states its output limit as 6.4e-14 in a library of picofarads, which the
# repair reads as nothing and would buffer every read data pin for.
set repair_slew_margin 20
set route_hold_margin 0.05

# The SRAMs' limit of input slew at the slow corner, from their Liberty, and the buffer that goes beside a
# pin that the repair leaves above its aim
set sram_input_slew_limit 0.5952
set sram_pin_buffer sg13g2_buf_4

# Antenna repair on the global routes, with diodes kept a little under the rule's ratio
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Paths reported from the global and detailed routes
set report_path_count 10

# Filler cells for the gaps in the rows, without decap cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Limits of the detailed router, so that a route that does not converge ends
set route_iterations 64
set route_time_limit 3600
