# Scan chains of a netlist, traced from each scan output
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Return the instance pin that drives a net, or the input port on it
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none ""]
}

# Walk back from one scan output to its scan input through flops, buffers
# and inverters, and return flops, inversions, start port and any fault
proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return [list 0 0 "" "no port $port"]
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $inversions "" "an unconnected input after $flops flops"]
    }
    lassign [driver $net] kind item
    if {$kind eq "port"} {
      return [list $flops $inversions $item ""]
    }
    if {$kind eq "none"} {
      return [list $flops $inversions "" "net [$net getName] has no driver"]
    }
    set inst [$item getInst]
    set cell [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $inversions "" "a loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    switch -glob -- $cell {
      SDF* {
        incr flops
        incr inversions
        dict set ::on_chain [$inst getName] 1
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list $flops $inversions "" "[$inst getName] ($cell) after $flops flops"]
      }
    }
  }
}

# Trace every chain
set on_chain [dict create]
set out [open $::env(CHAINS) w]
set faults 0
for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
  lassign [trace_chain "scan_out\[$chain\]"] flops inversions start fault
  if {$fault eq "" && $start ne "scan_in\[$chain\]"} {
    set fault "starts at $start"
  }
  if {$fault ne ""} {
    incr faults
  }
  puts $out [list $chain $flops [expr {$inversions % 2}] $fault]
  puts [format "chain %2d: %4d flops, %s, %s" $chain $flops \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}] [expr {$fault eq "" ? "from scan_in\[$chain\]" : "broken: $fault"}]]
}

# Find flops that no chain reaches
set off_chain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain "[$inst getName] ($cell)"
    }
  }
}
puts $out [list off_chain [llength $off_chain] [lrange $off_chain 0 9]]
close $out
puts "[dict size $on_chain] flops on chains, [llength $off_chain] off every chain"
foreach item [lrange $off_chain 0 9] {
  puts "  off every chain: $item"
}
