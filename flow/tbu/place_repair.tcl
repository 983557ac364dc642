# Setup repair on the placement of the top
#
# With ideal clocks the top's registers and the registers inside the slices
# are clocked at the same time: the slices' clock pins are taken to come
# their view's insertion delay early (a clock network delay of -236 ps at the
# slow corner in the placed report), which is what the spine trunk builds.
# The flow's placement repairs only slew and capacitance, so its timing is
# that of the unrepaired netlist: the top's long broadcast and merge paths
# across the die read up to -146 ps there and met after the first setup
# repair, behind the tree. Repair setup here already, with the placement's
# estimates, so that the placed timing is the one that the tree starts from.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max
