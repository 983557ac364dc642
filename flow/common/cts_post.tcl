# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Leave scan enable and the test reset bypass free from here on, so that hold
# repair also covers the shift paths; sign-off holds them in each mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
