# Power recovery settings of release 2.0, on the routed database after the ECO

# Setup slack that every path keeps at the slow corner after cells are made smaller, in ns: the 0.25 ns
# that the release asks for at sign-off, and 0.15 ns more, because sign-off read 0.08 to 0.13 ns less than
# the flow's extraction on layouts of release 1.2's RTL recovered down to 0.25 and 0.35 ns.
set recovery_setup_margin 0.40

# Legalizing and routing the resized cells again took up to 50 ps of the margin back on release 1.2's RTL.
# Rounds of setup repair on the routed wires return it, and the stage fails where the last round ends further
# below the margin than the tolerance, in ns.
set recovery_mend_rounds 2
set recovery_setup_tolerance 0.01

# Share of the paths with spare slack that the recovery works on, in percent
set recovery_paths 100

# The recovery keeps its changes only where the worst slack ends at its aim or above. On release 2.0's RTL it
# ended 4 ps under an aim of 0.40 ns and changed nothing, so the aim is raised by a step for another attempt.
set recovery_attempts 3
set recovery_aim_step 0.05
