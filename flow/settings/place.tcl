# Placement settings

# Target density of the global placer; the east side is to stay below about 60%
set placement_density 0.55

# Cells swell where global routes crowd, above all at the mouths of the SRAM channels
set routability_driven 1

# Paths reported from the placed design
set report_path_count 10
