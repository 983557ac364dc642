# Scan chain stitching by location

# SCAN_CHAINS lists each clock with its number of chains, as {clk 16}. Chains
# are numbered in that order from SCAN_FIRST_PORT, and chain k runs from
# scan_in[k] to scan_out[k].
# Scan flops have only QN, so each flop inverts the data on its way through.
set block [ord::get_db_block]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Share the flops out by clock; the first clock takes all that no other claims
set clocks {}
foreach {clock count} $::env(SCAN_CHAINS) {
  lappend clocks $clock
  dict set members $clock {}
}
set claimed {}
foreach clock [lrange $clocks 1 end] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set claimed [get_full_name $cell] $clock
  }
}
foreach inst $flops {
  # Compare without the escapes that the database keeps in names
  set name [string map {\\ {}} [$inst getName]]
  set clock [expr {[dict exists $claimed $name] ? [dict get $claimed $name] : [lindex $clocks 0]}]
  dict lappend members $clock $inst
}

# Order one clock's flops into chains: columns of equal count from west to
# east, each walked north on its west half and back south on its east half
proc order_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set length [expr {int(ceil(double([llength $placed]) / $count))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $placed [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
  }
  return $chains
}

# Find the net on an output pin, or make one
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Take a port off its old net, removing tie cells that are left without a load
proc free_port {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from its scan input port to its scan output port
set index $::env(SCAN_FIRST_PORT)
foreach {clock count} $::env(SCAN_CHAINS) {
  foreach chain [order_chains [dict get $members $clock] $count] {
    # Keep a synchronizer's first stage off the end of a chain
    if {[info exists ::env(SCAN_NOT_LAST)] && [llength $chain] > 1} {
      foreach pattern $::env(SCAN_NOT_LAST) {
        if {[string match $pattern [[lindex $chain end] getName]]} {
          set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
        }
      }
    }
    if {[llength $chain] > $::env(SCAN_CHAIN_LIMIT)} {
      error "Scan chain $index has [llength $chain] flops, over $::env(SCAN_CHAIN_LIMIT)"
    }

    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $input connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    free_port $output
    $output connect $net

    puts "Scan chain $index ($clock): [llength $chain] flops"
    incr index
  }
}
