# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Leave scan enable free from here on, so that hold repair also covers the
# shift paths; sign-off holds it in each mode. The test reset bypass stays
# off: it carries only the asynchronous resets, which have no hold check
unset_case_analysis [get_ports scan_en]
# Time no setup from it here: it switches only in the shift mode, whose
# period is 10 ns
set_false_path -setup -from [get_ports scan_en]

# Buffer the nets of the static test ports for slew where the level names
# them: each mode holds them constant, so the repairs so far have left each as
# one long wire
estimate_parasitics -placement
if {[info exists ::env(STATIC_PORTS)]} {
  foreach port $::env(STATIC_PORTS) {
    unset_case_analysis [get_ports $port]
    # Give the port a buffer beside its pin, which buffer_ports leaves out on
    # inputs under case analysis, and which repair_design then buffers onwards
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(STATIC_PORT_BUFFER) \
      -buffer_name ${port}_buffer -net_name ${port}_buffered \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  repair_design

  # Hold the ports again; their nets are repaired once more on the global
  # routes (static_nets.tcl)
  foreach port $::env(STATIC_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
  estimate_parasitics -placement
}

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
