# Cells barred from repair

# Bar the same cells as synthesis before the floorplan's first timing repair,
# which would otherwise size cells into the barred low-drive variants
set_dont_use $::env(DONT_USE_CELLS)

# Keep a buffer at every port where the level asks for it: sign-off wants one
# at each port that switches, and repairs otherwise take out those that do not
# pay for themselves
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set_opt_config -keep_port_buffers 1
}

# Keep the tie cells of the revision field and their nets where the level
# names them (REVISION_TIES, a pattern of their instance names, with
# REVISION_BITS bits). Each bit of ID's revision field has a tie-high and a
# tie-low cell, its read wired to one of them and the other output open, so
# that a later stepping changes the bit in metal alone. The floorplan step
# runs next its dead-logic removal, which would delete every open tie, and
# its tie-fanout repair, which remakes every tie that is not dont_touch (or
# on a dont_touch net) beside its load and deletes the original.
proc keep_revision_ties {pattern bits} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2 * $bits} {
    error "Revision field: [llength $found] tie cells match $pattern, [expr {2 * $bits}] wanted"
  }
  set nets 0
  foreach inst $found {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
  puts "Revision field: [llength $found] tie cells and $nets nets dont_touch ($pattern)"
}
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  keep_revision_ties $::env(REVISION_TIES) $::env(REVISION_BITS)
}
