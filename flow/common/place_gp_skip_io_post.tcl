# After the first global placement: spare cells, then scan stitching
#
# The spare flops must exist before the chains are stitched, so that the
# chains take them by location (flow/common/spare_cells.tcl). A level without
# SPARE_GRID_TCL has no spares.
set hook_dir [file dirname [info script]]
if {[info exists ::env(SPARE_GRID_TCL)] && $::env(SPARE_GRID_TCL) ne ""} {
  source [file join $hook_dir spare_cells.tcl]
}
source [file join $hook_dir scan_stitch.tcl]
