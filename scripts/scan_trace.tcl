# Scan chains of a netlist, traced from each scan output
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Chains of a hardened block placed in this netlist, from its own trace:
# a chain through one of its instances counts that chain's flops and
# inversions, and goes on from the instance's scan input
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set block_master $::env(BLOCK_MASTER)
  set file [open $::env(BLOCK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^([0-9]+) ([0-9]+) ([01]) \S+ \S+ \S+ \S+ (.*)$} $line -> chain flops inverts fault]} {
      dict set block_chains $chain [list $flops $inverts $fault]
    }
  }
  close $file
} else {
  set block_master ""
}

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

# Return the port at the root of a clock pin's net, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    lassign [driver $net] kind item
    if {$kind eq "port"} {
      return $item
    }
    if {$kind eq "none"} {
      return "none"
    }
    set inst [$item getInst]
    switch -glob -- [[$inst getMaster] getName] {
      BUF* - HB* - INV* - CKINV* {
        set net [[$inst findITerm A] getNet]
      }
      ICG* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return "[$inst getName]/[[$item getMTerm] getName]"
      }
    }
  }
  return "none"
}

# Walk back from one scan output to its scan input through flops, buffers,
# inverters and the chains of hardened blocks. Return the flops, the
# inversions, the flops of this netlist, their clock ports, the block chains
# passed, the start port and any fault.
proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return [list 0 0 0 {} {} - "" "no port $port"]
  }
  set net [$bterm getNet]
  set flops 0
  set own_flops 0
  set inversions 0
  set clocks {}
  set passes {}
  set last -
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $inversions $own_flops $clocks $passes $last "" "an unconnected input after $flops flops"]
    }
    lassign [driver $net] kind item
    if {$kind eq "port"} {
      return [list $flops $inversions $own_flops $clocks $passes $last $item ""]
    }
    if {$kind eq "none"} {
      return [list $flops $inversions $own_flops $clocks $passes $last "" "net [$net getName] has no driver"]
    }
    set inst [$item getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$item getMTerm] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $seen "$name/$pin"]} {
      return [list $flops $inversions $own_flops $clocks $passes $last "" "a loop at $name"]
    }
    dict set seen "$name/$pin" 1
    if {$cell eq $::block_master && [regexp {^scan_out\[([0-9]+)\]$} $pin -> chain]} {
      if {![dict exists $::block_chains $chain]} {
        return [list $flops $inversions $own_flops $clocks $passes $last "" "$name has no traced chain $chain"]
      }
      lassign [dict get $::block_chains $chain] block_flops block_inverts block_fault
      if {$block_fault ne "-"} {
        return [list $flops $inversions $own_flops $clocks $passes $last "" "chain $chain of $name is broken: $block_fault"]
      }
      incr flops $block_flops
      incr inversions $block_inverts
      lappend passes "$name/$chain"
      if {$last eq "-"} {
        set last "$name/$chain"
      }
      set root [clock_root [$inst findITerm clk]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
      continue
    }
    switch -glob -- $cell {
      SDF* {
        incr flops
        incr own_flops
        incr inversions
        if {$last eq "-"} {
          set last $name
        }
        dict set ::on_chain [$inst getName] 1
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni $clocks} {
          lappend clocks $root
        }
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* - CKINV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list $flops $inversions $own_flops $clocks $passes $last "" "$name ($cell) after $flops flops"]
      }
    }
  }
}

# Trace every chain. Each line of the chains file: chain, flops, 1 if it
# inverts, flops of this netlist, clock ports and block chains (joined by
# commas, '-' for none), the flop or block chain at the scan output, and the
# fault, '-' for none.
set on_chain [dict create]
set out [open $::env(CHAINS) w]
set faults 0
for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
  lassign [trace_chain "scan_out\[$chain\]"] flops inversions own_flops clocks passes last start fault
  if {$fault eq "" && $start ne "scan_in\[$chain\]"} {
    set fault "starts at $start"
  }
  if {$fault eq "" && [llength $clocks] > 1} {
    set fault "flops on more than one clock: [join $clocks {, }]"
  }
  if {$fault ne ""} {
    incr faults
  }
  set clock_list [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
  set pass_list [expr {[llength $passes] ? [join $passes ,] : "-"}]
  puts $out "$chain $flops [expr {$inversions % 2}] $own_flops $clock_list $pass_list $last [expr {$fault eq "" ? "-" : $fault}]"
  set through [expr {[llength $passes] ? ", through [join $passes {, }]" : ""}]
  puts [format "chain %3d: %4d flops, %s, clock %s%s, %s" $chain $flops \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}] $clock_list $through \
    [expr {$fault eq "" ? "from scan_in\[$chain\]" : "broken: $fault"}]]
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
puts $out "off_chain [llength $off_chain] [lrange $off_chain 0 9]"
close $out
puts "[dict size $on_chain] flops on chains, [llength $off_chain] off every chain"
foreach item [lrange $off_chain 0 9] {
  puts "  off every chain: $item"
}
