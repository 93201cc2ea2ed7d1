# Power grid settings, in microns

# Metal1 rails along the rows
set rail_width 0.44

# TopMetal1 stripes over the whole core, which are the block's supply pins
set top_stripe_width 4.0
set top_stripe_pitch 50.0
set top_stripe_offset 20.0

# Cuts across each via of the stacks from the rails up to the TopMetal1 stripes. The ten that fit under a
# stripe gave landing pads 4 um wide on Metal2 to Metal5, and the global router then counted 7 of the 22
# vertical tracks of each gcell under a stripe. Two cuts leave 18 there and keep a spare cut in each via.
set rail_via_cuts 2

# Metal5 stripes across the SRAM strips, to reach their Metal4 supply pins
set sram_stripe_width 2.0
set sram_stripe_pitch 12.0
set sram_stripe_offset 3.0
