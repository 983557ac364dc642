# Spare grid of the slice
#
# Sourced by flow/common/spare_cells.tcl, which has found the rows, the
# macros with their halos and the pin band. The core is cut into tiles of
# about SPARE_GRID_PITCH um square; every tile whose rows are at least
# SPARE_GRID_MIN_FREE free of macros, halos and the pin band holds one group,
# at the middle of its free row area, so that no point of the logic lies more
# than about half a pitch from a group in each direction.
set core [$spare::block getCoreArea]
set pitch [spare::um_to_dbu $::env(SPARE_GRID_PITCH)]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $lines}]

set spare::grid {}
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {round([$core xMin] + $i * $tile_width)}]
    set y0 [expr {round([$core yMin] + $j * $tile_height)}]
    set x1 [expr {round([$core xMin] + ($i + 1) * $tile_width)}]
    set y1 [expr {round([$core yMin] + ($j + 1) * $tile_height)}]
    # Free row area of the tile and its centre
    set free 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach part [spare::free_row_parts $x0 $y0 $x1 $y1] {
      lassign $part a b y
      set length [expr {double($b - $a)}]
      set free [expr {$free + $length * $spare::row_height}]
      set sum_x [expr {$sum_x + $length * ($a + $b) / 2.0}]
      set sum_y [expr {$sum_y + $length * $y}]
    }
    if {$free < $::env(SPARE_GRID_MIN_FREE) * ($x1 - $x0) * ($y1 - $y0)} {
      incr skipped
      continue
    }
    set length_sum [expr {$free / $spare::row_height}]
    lappend spare::grid [list [expr {round($sum_x / $length_sum)}] [expr {round($sum_y / $length_sum)}]]
  }
}
spare::say [format "Spare grid: %d x %d tiles of %.1f x %.1f um, %d groups, %d tiles under macros, halos or the pin band" \
  $columns $lines [spare::um $tile_width] [spare::um $tile_height] [llength $spare::grid] $skipped]
