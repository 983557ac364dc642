# Spare fault at the top: one spare gate moved into the channel between the
# second and third slices of the north row, as a grid derived from the core
# less the macro keep-outs would put it (review C4)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north {}
set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= $centre} {
    lappend north $inst
  }
}
set north [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north]
set west [[lindex $north 1] getBBox]
set east [[lindex $north 2] getBBox]
set inst [$block findInst spare_g0_nand2_0]
if {$inst eq "NULL"} {
  error "no spare cell spare_g0_nand2_0"
}
set x [expr {([$west xMax] + [$east xMin]) / 2}]
set y [expr {[$west yMin] + 20 * $dbu}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts [format "moved %s into the channel at (%.2f, %.2f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
