# Revision-field fault: the open tie cell of bit 1 moved 10 um east of its
# pair, as a tie-fanout repair or a placement that ignored the pair would
# leave it (review C3)
set block [ord::get_db_block]
set inst [$block findInst {u_apb_regs.u_rev_ties.g_bit\[1\].u_tie_high}]
if {$inst eq "NULL"} {
  error "no tie cell u_apb_regs.u_rev_ties.g_bit\[1\].u_tie_high"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
puts "moved [$inst getName] 10 um east"
