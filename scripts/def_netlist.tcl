# Netlist of a DEF, without fill, decap and taps
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Apply an edit to the layout first, where one is given
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# Leave out the cells with no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
