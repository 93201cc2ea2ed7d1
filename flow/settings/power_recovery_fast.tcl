# Power recovery of the 150 MHz speed grade (release 3.0)

# Setup slack that every path keeps at the slow corner after cells are made smaller, in ns, in the flow's own
# extraction. The speed grade keeps 0.05 ns at the sign-off, and the flow's extraction read 0.05 to 0.15 ns more
# than the sign-off's at 6.666 ns.
set recovery_setup_margin 0.25
