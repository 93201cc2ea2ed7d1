# Placement regions of the 150 MHz speed grade (release 3.0)

# Regions, each: name, cell pattern, west edge and width from the column's east edge with its halo, and top
# and height below the core's top edge, in microns.
# The first observation bank takes obs_in from the north pins, which leave it 2.32 ns inside the block at
# 6.666 ns (4.1 ns of input budget and 0.25 ns of uncertainty). Left to the placer it stood with the second
# bank at the south edge, so the inputs crossed the block before their first register and the worst of
# them met setup by 0.04 ns. Its 73 registers go right below the pins, above the column, and the bank-to-bank
# path takes the crossing in a whole cycle.
set place_regions {
    observation_in {u_obs_pipe.data1*} 0.0 100.0 200.0 100.0
}
