# Top pin placement

# Pins stay within the spine band on the west and east edges, so that they
# reach the spine without crossing a slice: the primitive port, clock, resets
# and test pins on the west edge, the AXI and replay ports on the east edge.
# The APB pins lie on the north edge over the central channel, down which they
# reach the APB registers under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the spine band between the two rows of slices
set spine_bottom $die_bottom
set spine_top [expr {$die_bottom + $die_height}]
set centre [expr {$die_bottom + $die_height / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tbu_slice"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$high <= $centre} {
    set spine_bottom [expr {max($spine_bottom, $high)}]
  } else {
    set spine_top [expr {min($spine_top, $low)}]
  }
}
set band [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]

# Find the central channel from the slices of the north row
set channel_left $die_left
set channel_right [expr {$die_left + $die_width}]
set middle [expr {$die_left + $die_width / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tbu_slice"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  if {$high <= $middle} {
    set channel_left [expr {max($channel_left, $high)}]
  } elseif {$low >= $middle} {
    set channel_right [expr {min($channel_right, $low)}]
  }
}
set channel [format "%.3f-%.3f" $channel_left $channel_right]

# Sort the ports by edge
set west {}
set east {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(m_axi_|replay)} $name]} {
    lappend east $name
  } elseif {[regexp {^(apb_|pclk$|presetn$)} $name]} {
    lappend north $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
set_io_pin_constraint -pin_names $north -region top:$channel
puts "Top pins: [llength $west] west and [llength $east] east in the spine band $band um, [llength $north] north over the channel $channel um"
