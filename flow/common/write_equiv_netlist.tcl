# Netlist of a placed block for the equivalence check

# The RTL ties the scan outputs low and the flow stitches the chains onto them,
# so the check compares the block without them: take the scan output ports
# off this copy of the design, then write it without physical-only cells
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
  if {[string match $::env(EQUIV_REMOVE_PORTS) [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
puts "Equivalence netlist: $removed ports matching $::env(EQUIV_REMOVE_PORTS) removed"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
