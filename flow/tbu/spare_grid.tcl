# Spare grid of the top: the spine band alone
#
# Sourced by flow/common/spare_cells.tcl, which has found the rows, the
# macros with their halos and the pin band. The top's logic lies in the spine
# between the two rows of slices; the channels between neighbouring slices
# stay plain channels, holding routing and, only where a slew limit needs
# them, repeaters, and the die-edge margin outside the slices holds nothing.
# So the band is found from the slices themselves: between the north row's
# lowest edge and the south row's highest, less the macros' halo, and between
# the west edge of the westernmost slice and the east edge of the easternmost
# (the die-edge margin outside). Everything outside the band is kept from the
# spares, and the band is cut into tiles of about SPARE_GRID_PITCH um; every
# tile whose rows are at least SPARE_GRID_MIN_FREE free holds one group at the
# middle of its free row area.
set die [$spare::block getDieArea]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set slices {}
foreach inst [$spare::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  error "Spare grid: no slices found"
}
set south [lmap inst $slices { expr {[[$inst getBBox] yMax] <= $centre ? [[$inst getBBox] yMax] : [continue]} }]
set north [lmap inst $slices { expr {[[$inst getBBox] yMin] >= $centre ? [[$inst getBBox] yMin] : [continue]} }]
if {![llength $south] || ![llength $north]} {
  error "Spare grid: slices in [llength $south] south and [llength $north] north positions, both rows wanted"
}
lassign [expr {[info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : {0 0}}] halo_x halo_y
set band_x0 [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] xMax }]]
set band_y0 [expr {[tcl::mathfunc::max {*}$south] + [spare::um_to_dbu $halo_y]}]
set band_y1 [expr {[tcl::mathfunc::min {*}$north] - [spare::um_to_dbu $halo_y]}]
if {$band_y1 <= $band_y0 || $band_x1 <= $band_x0} {
  error "Spare grid: no spine band between the rows of slices"
}

# Keep the spares out of everything but the band: the rows of slices with
# their channels, and the die-edge margin at each end of the spine
spare::occupy_rect [$die xMin] [$die yMin] [$die xMax] $band_y0
spare::occupy_rect [$die xMin] $band_y1 [$die xMax] [$die yMax]
spare::occupy_rect [$die xMin] $band_y0 $band_x0 $band_y1
spare::occupy_rect $band_x1 $band_y0 [$die xMax] $band_y1

# Tiles of the band
set pitch [spare::um_to_dbu $::env(SPARE_GRID_PITCH)]
set columns [expr {max(1, round(double($band_x1 - $band_x0) / $pitch))}]
set lines [expr {max(1, round(double($band_y1 - $band_y0) / $pitch))}]
set tile_width [expr {double($band_x1 - $band_x0) / $columns}]
set tile_height [expr {double($band_y1 - $band_y0) / $lines}]
set spare::grid {}
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {round($band_x0 + $i * $tile_width)}]
    set y0 [expr {round($band_y0 + $j * $tile_height)}]
    set x1 [expr {round($band_x0 + ($i + 1) * $tile_width)}]
    set y1 [expr {round($band_y0 + ($j + 1) * $tile_height)}]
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
spare::say [format "Spare grid: spine band x %.2f to %.2f um, y %.2f to %.2f um; %d x %d tiles of %.1f x %.1f um, %d groups, %d tiles under the pin band" \
  [spare::um $band_x0] [spare::um $band_x1] [spare::um $band_y0] [spare::um $band_y1] \
  $columns $lines [spare::um $tile_width] [spare::um $tile_height] [llength $spare::grid] $skipped]
