# Scan fault: two flops of the top's own chains take each other's scan input
set block [ord::get_db_block]

# Return the flop that lies a given number of flops before a scan output
proc flop_before {port count} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count -1
      if {$count == 0} {
        return $inst
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Swap the scan inputs of the 200th flop before scan_out[130] and scan_out[131]
set first [[flop_before {scan_out[130]} 200] findITerm SI]
set second [[flop_before {scan_out[131]} 200] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] (chain 130) and [[$second getInst] getName] (chain 131)"
