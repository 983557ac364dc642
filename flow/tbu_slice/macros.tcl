# Slice macro placement

# The four SRAMs stand along the north edge of the core. Their pins are all on
# the left edge (M4), so the west SRAM of each pair is mirrored (MY) and each
# pair faces the logic between its two SRAMs: the state logic between the
# state banks at the west, the packer between the wide SRAMs at the east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master, each pair in name order
proc find_sram_pair {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 2} {
    error "Slice macros: [llength $found] instances of $master, 2 expected"
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}
lassign [find_sram_pair fakeram_256x64] state_west state_east
lassign [find_sram_pair fakeram7_64x256] wide_west wide_east

# Core outline, rows and SRAM sizes in microns
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set state_width [expr {double([[$state_west getMaster] getWidth]) / $dbu}]
set state_height [expr {double([[$state_west getMaster] getHeight]) / $dbu}]
set wide_width [expr {double([[$wide_west getMaster] getWidth]) / $dbu}]
set wide_height [expr {double([[$wide_west getMaster] getHeight]) / $dbu}]

# Share the free width: 30% between the state banks, 40% between the wide
# SRAMs for the packer and its two 256-bit buses, 30% in the middle
set free [expr {$core_right - $core_left - 2 * $state_width - 2 * $wide_width}]
set state_gap [expr {floor(0.30 * $free / $site_width) * $site_width}]
set packer_gap [expr {floor(0.40 * $free / $site_width) * $site_width}]
set wide_east_x [expr {$core_left + floor(($core_right - $core_left - $wide_width) / $site_width) * $site_width}]

# Put the bottom edges on row boundaries, each SRAM flush with the north edge
set state_y [expr {$core_bottom + floor(($core_top - $core_bottom - $state_height) / $row_height) * $row_height}]
set wide_y [expr {$core_bottom + floor(($core_top - $core_bottom - $wide_height) / $row_height) * $row_height}]

# Place the SRAMs, west to east
set placements [list \
  $state_west $core_left $state_y MY \
  $state_east [expr {$core_left + $state_width + $state_gap}] $state_y R0 \
  $wide_west [expr {$wide_east_x - $packer_gap - $wide_width}] $wide_y MY \
  $wide_east $wide_east_x $wide_y R0]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "Slice macros: [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} $x $y] $orientation"
}
