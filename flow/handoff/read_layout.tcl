# Final layout of one level

# Read the technology, the cells and the blocks that the level places
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}

# Read one corner's timing libraries, where the step times the layout
if {[info exists ::env(HANDOFF_LIB_FILES)]} {
  foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the final DEF, the layout that sign-off judges and the GDS is streamed from
read_def $::env(HANDOFF_DEF)
