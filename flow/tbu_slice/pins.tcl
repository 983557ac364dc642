# Slice pin placement

# Every signal pin lies on the south edge, which faces the spine at the top
# level, on M3 and M5. The edge is shared out in proportion to the pin count of
# each group, west to east: broadcast and credits, write and read, then replay,
# status and the rest. The clock pin sits in the middle of the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]

# Make the signal pins 0.3 um long, so that the slice's own wires join them
# away from the edge and leave the top's wires room to reach each pin's end
set_pin_length -ver_length 0.3

# Place the clock pin on the M5 track nearest the middle of the edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $middle) < abs($track - $middle)} {
    set track $x
  }
}
place_pin -pin_name clk -layer M5 -location [list [expr {double($track) / $dbu}] $bottom]

# Sort the ports into their groups by name
set groups {broadcast {} memory {} replay {}}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name eq "clk" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match bc_* $name]} {
    dict lappend groups broadcast $name
  } elseif {[regexp {^(wr|b|rd|r)_} $name]} {
    dict lappend groups memory $name
  } else {
    dict lappend groups replay $name
  }
}

# Keep a margin of 1 um at the corners, and give each group its share of the edge
set total 0
dict for {group names} $groups {
  incr total [llength $names]
}
set start [expr {$left + 1.0}]
set length [expr {$right - $left - 2.0}]
dict for {group names} $groups {
  set end [expr {$start + $length * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
  puts "Slice pins: [llength $names] $group pins between [format %.1f $start] and [format %.1f $end] um"
  set start $end
}
