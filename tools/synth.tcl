# Synthesis of one level

set_thread_count $::env(NUM_CORES)

# Read the libraries; the first sets the units (ps, fF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the technology, cell and macro LEFs for wire and pin estimates
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep every register of the RTL under its own name, storing the true value,
# so that the sign-off RTL check and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Give each constant output its own tie cell, since the router shares them by place
set_tie_cells -per_port -z_outputs -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Read the RTL; hardened blocks stay instances
set rtl_options {-ignore_assertions}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) {*}$rtl_options {*}$::env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the inner stages and the hints for the equivalence check. They change
# the netlist a little: the write queue keeps the entries of its RTL, which
# synthesis otherwise codes anew past what eqcheck can pair
synthesize -effort medium -stages $::env(SYNTH_REPORTS)/stages
write_hints $::env(SYNTH_REPORTS)/stages

# Write the netlist and the reports
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
