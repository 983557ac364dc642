# Hold repair on the global routes

# Read the constraints again, so that the port budgets follow the clock
# arrivals on the global routes rather than those of the placement estimate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
# Time no setup from it here: it switches only in the shift mode, whose
# period is 10 ns
set_false_path -setup -from [get_ports scan_en]

# Repair hold, then route the changed nets again; where the level names
# static test ports, repair their nets first (static_nets.tcl)
estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists ::env(STATIC_PORTS)]} {
  source flow/common/static_nets.tcl
  foreach port $::env(STATIC_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
