# Timing and size report of a saved stage

# Load the stage's database and constraints with both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# Read the project's constraints of the mode as sign-off does, with the tree
# propagated from the clock tree stage on
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed stage, estimate an earlier one
if {$::env(STAGE_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Count cells, flops and area, without taps and fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  foreach {kind pattern} {scan_flops SDF* plain_flops DFF* clock_gates ICG* slvt *_SL lvt *_L rvt *_R} {
    if {[string match $pattern [$master getName]]} {
      dict incr counts $kind
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, core %.1f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
dict for {kind count} $counts {
  puts "$kind $count"
}

# Setup at the slow corner, hold at the fast corner
puts [format "setup: worst slack %.1f ps at slow, %.1f ps at fast; tns %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -max -corner fast] [total_negative_slack -max]]
puts [format "hold: worst slack %.1f ps at fast, %.1f ps at slow; tns %.1f ps" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast
check_setup -verbose
report_checks -path_delay min -corner fast -group_path_count 30 -format end
