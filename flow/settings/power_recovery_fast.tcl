# Power recovery of the 150 MHz speed grade (release 3.0)

# Setup slack that every path keeps at the slow corner after cells are made smaller, in ns: 0.10 ns at the
# sign-off, twice what release 1.2's change in the metal layers took from its worst path, and 0.15 ns more for
# the flow's extraction, which reads more than the sign-off's.
set recovery_setup_margin 0.25

# The ECO stage repairs to zero slack, and at 150 MHz its layout ends under the margin, so the rounds after the
# recovery repair every path up to the margin itself
set recovery_margin_held 0
