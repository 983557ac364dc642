# Probe: the flow's design repair on the global routes of the top's clock
# tree database, with its report lines, run once to read which limit each
# buffered net broke (runs/fourth-layouts.rst). Nothing is written back.
#
# Usage: PLATFORM_DIR=... STAGE_ODB=build/tbu/results/asap7/tbu/base/4_cts.odb \
#   SLOW_LIB_FILES='...' <place and route tool> -exit scripts/probe_grt_repair.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc constraints/tbu_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
global_route
estimate_parasitics -global_routing
# Limits that nets break before the repair
report_check_types -max_slew -max_capacitance -max_fanout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
# The repair as the flow runs it (repair_design_helper), and what it did
repair_design -verbose
report_worst_slack -max
