# Constraints of one mode, as they stand on the final layout

source [file join [file dirname [info script]] read_layout.tcl]

# Read the parasitics first: the port budgets count from the mean clock
# arrival at the registers, which the SDC measures as it is read
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them out with every port and reference pin resolved, so that the
# file stands without the sign-off helper that the source SDC reads
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
