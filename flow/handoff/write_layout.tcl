# Abstract and netlists of one level

source [file join [file dirname [info script]] read_layout.tcl]

# Write the abstract with the edge detail of the flow's own block views
# (flow/common/write_views.tcl), so that the top's router reaches its pins
write_abstract_lef -edge_detail 1.0 $::env(HANDOFF_ABSTRACT)

# Find the masters without a signal pin: fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: [llength $physical_only]"

# Write the netlist without them, and one with every cell and its supply pins
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
