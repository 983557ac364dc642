# Spare fault: a spare gate of the FIFO's dense group loses dont_touch and its
# first input is left on no net, as a change that took the gate and then
# dropped it would leave it
set block [ord::get_db_block]
set gate [$block findInst spare_fifo0_ao32_0]
if {$gate eq "NULL"} {
  error "spare_gate_loose: spare_fifo0_ao32_0 is missing"
}
set tie [[$block findNet spare_fifo0_tie] getName]
$gate setDoNotTouch 0
[$block findNet $tie] setDoNotTouch 0
set pin [$gate findITerm A1]
$pin disconnect
puts "spare_fifo0_ao32_0: dont_touch cleared, A1 taken off $tie"
