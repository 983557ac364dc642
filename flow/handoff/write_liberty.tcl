# Liberty view of one level at one corner

source [file join [file dirname [info script]] read_layout.tcl]

# Time the layout with the parasitics handed over for this corner
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without port drivers, since write_timing_model would
# add the driving cell's delay to every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report the slack that the view stands on
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIBERTY)
