# Setup repair on the legal placement
# The strip data leave the bank muxes on wires of a millimetre and more, which
# the repair of slew and load leaves on the muxes' smallest cells, at 2 ns a
# stage. Repaired here, the placement's timing shows the paths that the tree
# is built against. Repaired before legalising, the strip read lost its gain
# in legalisation, which moves cells here by up to 400 um.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
