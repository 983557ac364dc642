# Trial placement for the spare cells
#
# The second global placement starts again from the centre of the core with
# the pins placed, so the first one does not tell where a register ends up:
# in the slice of release 1.1 the registers lay a median of 24 um (a tenth of
# them over 67 um) from their places after the first. The spare cells are
# placed beside registers, so the trial runs the flow's next steps on a copy
# of the design as it stands (scan stitching, pin placement and the second
# global placement, each by the flow's own script) and reads where each
# register lands. The design itself is not changed; the spares then go where
# the trial put their registers.
#
# Sourced by flow/common/spare_cells.tcl; the folder is SPARE_TRIAL_DIR,
# else spare_trial under the results folder.
proc ::spare::trial {round} {
  variable predicted
  variable block
  set common [file dirname [info script]]
  if {[info exists ::env(SPARE_TRIAL_DIR)] && $::env(SPARE_TRIAL_DIR) ne ""} {
    set dir [file normalize $::env(SPARE_TRIAL_DIR)]
  } else {
    set dir [file normalize [file join $::env(RESULTS_DIR) spare_trial]]
  }
  file delete -force $dir
  file mkdir $dir
  write_db $dir/start.odb
  file copy -force [file join $::env(RESULTS_DIR) 2_floorplan.sdc] $dir/2_floorplan.sdc

  # Scan stitching as the hook does it, then pin placement and the second
  # global placement by the flow's scripts, in folders of the trial's own
  set stitch [open $dir/stitch.tcl w]
  puts $stitch "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $stitch "load_design start.odb 2_floorplan.sdc"
  puts $stitch "source [file normalize [file join $common scan_stitch.tcl]]"
  puts $stitch "write_db \$::env(RESULTS_DIR)/3_1_place_gp_skip_io.odb"
  close $stitch
  set place [open $dir/place.tcl w]
  puts $place "source \$::env(SCRIPTS_DIR)/global_place.tcl"
  puts $place "set channel \[open \$::env(RESULTS_DIR)/registers.txt w\]"
  puts $place "foreach inst \[\[ord::get_db_block\] getInsts\] {"
  puts $place "  if {\[regexp {^(SDF|DFF)} \[\[\$inst getMaster\] getName\]\] && !\[string match spare_* \[\$inst getName\]\]} {"
  puts $place "    set box \[\$inst getBBox\]"
  puts $place "    puts \$channel \"\[list \[\$inst getName\]\] \[expr {(\[\$box xMin\] + \[\$box xMax\]) / 2}\] \[expr {(\[\$box yMin\] + \[\$box yMax\]) / 2}\]\""
  puts $place "  }"
  puts $place "}"
  puts $place "close \$channel"
  close $place

  set settings [list RESULTS_DIR=$dir LOG_DIR=$dir REPORTS_DIR=$dir]
  set start [clock milliseconds]
  foreach {step script} [list stitch $dir/stitch.tcl pins $::env(SCRIPTS_DIR)/io_placement.tcl place $dir/place.tcl] {
    if {[catch {exec env {*}$settings {*}$::env(OPENROAD_CMD) $script >& $dir/$step.log} message]} {
      error "Spare cells: the trial's $step step failed ($dir/$step.log): $message"
    }
  }

  # Register positions by name
  set channel [open $dir/registers.txt]
  set predicted {}
  while {[gets $channel line] >= 0} {
    lassign $line name x y
    dict set predicted $name [list $x $y]
  }
  close $channel
  file delete {*}[glob -nocomplain $dir/*.odb]
  set found 0
  foreach inst [$block getInsts] {
    if {[dict exists $predicted [$inst getName]]} {
      incr found
    }
  }
  if {$found == 0 || $found != [dict size $predicted]} {
    error "Spare cells: the trial placed [dict size $predicted] registers, $found of them found in the design"
  }
  spare::say [format "Spare cells: round %d, trial placement of %d registers in %.1f s (%s)" $round $found \
    [expr {([clock milliseconds] - $start) / 1000.0}] $dir]
}
