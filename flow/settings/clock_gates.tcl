# Clock tree and clock gate settings of release 2.0

# Cells of the register trees. An inverter passes an edge for about a third of the internal energy of a
# buffer, which has two stages. Left to choose, the tree builder kept to buffers in some layouts of release
# 1.2's RTL, and their trees drew about 0.7 mW more at sign-off's typical corner than one of inverters.
set clock_tree_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Root cells of the register trees, tried in turn. Whether the tree builder closes a tree with a given root
# cell is not known ahead: with inverters alone from the root it failed on one placement of release 1.2's
# RTL, and with the buffer root on the netlist of the ACLR meter's step (55c49b3), which the inverter closed.
# On a netlist of release 3.0 both failed and the smaller buffer closed it.
set clock_root_cells {sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_8}

set clock_gate_cell sg13g2_slgcp_1

# Reach of one gate. The tree builder puts its cells at most its buffer distance apart, 40 rows (151 um) at
# the least, so a gate at the centre of its registers drives those within that distance through one stage
# of cells. Registers further out hang on a trunk behind the gate, which switches whenever the gate is open,
# while the free clock's tree already runs beside them. A copy of the gate saves that trunk but costs its
# own clock pin, which switches in every cycle, and a branch of the free tree. The sample gates are open in
# about half the cycles, so a trunk of one stage does not pay for a copy: in layouts of release 1.2's RTL,
# copies for registers beyond one buffer distance (150 um) from the centre, at least 8 to a copy, drew
# 0.17 mW more than gates moved alone, and copies beyond two (300 um), at least 16 to a copy, 0.19 mW less.
# A gate is therefore copied where its registers spread over about four buffer distances, and no copy serves
# fewer than two leaves of the tree, at the kit's fanout limit of 8.
set clock_gate_reach 300.0
set clock_gate_least_sinks 16
