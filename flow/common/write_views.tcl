# Timing view and abstract of a hardened block

# Load one corner only: with several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the top level
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the constraints without port drivers, since write_timing_model would
# add the driving cell's delay to every arc; the tree is propagated once built
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract a routed block, estimate an earlier one
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the Liberty view of this corner and the abstract LEF. The abstract
# keeps the block's own shapes within a micron of its edge, grown by the
# default factor, and closes the rest of each layer in use: a layer closed up
# to the edge, as -bloat_occupied_layers writes it, covers the pins, and the
# top's router finds no way onto them (nor onto 20 to 100 of them with shapes
# grown by a factor of 5 or 1)
write_timing_model -library_name $::env(VIEW_NAME) -cell_name [[ord::get_db_block] getName] $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -edge_detail 1.0 $::env(VIEW_LEF)
}
