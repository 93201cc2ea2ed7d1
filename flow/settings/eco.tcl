# ECO settings, on the routed database with extracted wires

# Least slack that the ECO leaves alone, in ns. Hold keeps a little margin over the sign-off's zero, since
# the flow's extraction and the sign-off's differ by a few picoseconds.
set eco_setup_margin 0.0
set eco_hold_margin 0.02

# Slew and capacitance are judged against the Liberty limits as they stand
set eco_slew_margin 0
