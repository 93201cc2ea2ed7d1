# SRAM input driver settings of the final revision

# Paths into the SRAM inputs with less setup slack than this at the slow corner, in ns, on the placement
# estimate after the clock tree, have their drivers checked. Paths with more keep theirs, because every
# faster path into an SRAM also takes hold slack from its input.
set sram_driver_slack 2.5

# Least slew at a driver's output that counts as weak, at the slow corner, in ns: about half the SRAM
# inputs' own limit of 0.595 ns
set sram_driver_slew 0.3

# Buffer put behind a weak driver that has no stronger twin in the library
set sram_driver_buffer sg13g2_buf_4

# Rounds of checks, each on the timing left by the one before
set sram_driver_rounds 4

# Paths reported before and after
set report_path_count 15
