# Scan fault: one of the top's clock gates takes its test enable from its functional enable
set block [ord::get_db_block]
set gate [$block findInst u_rp_merge.u_clk_gate.u_icg]
set test_enable [$gate findITerm SE]
set enable_net [[$gate findITerm ENA] getNet]
$test_enable disconnect
$test_enable connect $enable_net
puts "connected the test enable of [$gate getName] to [$enable_net getName]"
