# Spare fault: the flop reserved on the ungated clock beside bc_data_q[288]
# is clocked from the broadcast FIFO's clock gate, as a flop taken from the
# FIFO's reserved set would be (design review C2)
set block [ord::get_db_block]
set flop [$block findInst spare_rsv_clk_0]
set fifo_flop [$block findInst spare_rsv_fifo_0]
if {$flop eq "NULL" || $fifo_flop eq "NULL"} {
  error "spare_reserved_clock: the reserved flops are missing"
}
set clock [$flop findITerm CLK]
set fifo_net [[$fifo_flop findITerm CLK] getNet]
$clock disconnect
$clock connect $fifo_net
puts "moved spare_rsv_clk_0/CLK onto [$fifo_net getName], the clock of spare_rsv_fifo_0"
