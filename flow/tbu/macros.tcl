# Top slice placement

# The slices stand in two rows of four on either side of the spine. Slice s
# takes column s mod 4, west to east, in the north row for s < 4 and in the
# south row otherwise. The north row is upright (R0) and the south row is
# mirrored (MX), so that the pin edge of every slice faces the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns 4

# Find the slices by master and number them by the index in their names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_slice"} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "Top macros: no slice number in [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set rows [expr {([llength $slices] + $columns - 1) / $columns}]
if {$rows != 2} {
  error "Top macros: [llength $slices] slices do not fill two rows of $columns"
}

# Slice size, die and the channel between neighbours in microns
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set channel $::env(SLICE_CHANNEL)
set edge [expr {($die_width - $columns * $slice_width - ($columns - 1) * $channel) / 2}]

# Place the slices
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % $columns}]
  set x [expr {$die_left + $edge + $column * ($slice_width + $channel)}]
  if {$index < $columns} {
    set y [expr {$die_bottom + $die_height - $edge - $slice_height}]
    set orientation R0
  } else {
    set y [expr {$die_bottom + $edge}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Top macros: slice %d (%s) at %.3f %.3f %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
}
