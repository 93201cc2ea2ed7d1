# ECO settings, on the routed database with extracted wires

# Least slack that the ECO leaves alone, in ns. Hold keeps a little margin over the sign-off's zero, since
# the flow's extraction and the sign-off's differ by a few picoseconds.
set eco_setup_margin 0.0
set eco_hold_margin 0.02

# Slew and capacitance are judged against the Liberty limits as they stand
set eco_slew_margin 0

# The two-port SRAMs' outputs are held 10% under their Liberty limit of 64 fF. The flow's extraction reads
# their long wires a few percent under the sign-off's, which found 65.3 fF on a pin that the flow had under
# the limit.
set eco_sram_output_capacitance 0.0576
