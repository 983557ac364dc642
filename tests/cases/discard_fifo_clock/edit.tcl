# Clock fault: the flop that takes bc_data[289] at the slice pin clocked from
# the broadcast FIFO's gated clock in place of the ungated clk
set block [ord::get_db_block]

proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

# A buffer or inverter: one signal input and one output, no state
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The flops that a net reaches through repeaters, at their data input D
proc data_flops {net} {
  set flops {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $flops
}

# The nets of a clock tree from its root net, through repeaters, that reach a
# flop's clock pin
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        set leaf 1
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc flop_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  error "no clock pin on [$inst getName]"
}

# The flop of bc_data[289]
set port [$block findBTerm {bc_data[289]}]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net at port bc_data\[289\]"
}
set flops [data_flops [$port getNet]]
if {[llength $flops] != 1} {
  error "bc_data\[289\] reaches [llength $flops] flops, expected one"
}
set flop [lindex $flops 0]
set clock_pin [flop_clock $flop]
set old_net [$clock_pin getNet]

# The broadcast FIFO's clock gate, and the leaf net of its tree nearest to the flop
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_fifo_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "found [llength $gates] clock gates of the broadcast FIFO, expected one"
}
set gate [lindex $gates 0]
set gated [[$gate findITerm GCLK] getNet]
lassign [$flop getLocation] fx fy
set best NULL
set best_distance 0
foreach net [leaf_nets $gated] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $inst]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
}
if {$best eq "NULL"} {
  error "the clock tree of [$gate getName] reaches no flop"
}
$clock_pin disconnect
$clock_pin connect $best
set um [expr {double([$block getDbUnitsPerMicron])}]
puts [format "EDIT moved the clock pin of %s from %s to %s, a leaf of %s (%s), whose nearest flop is %.1f um away" \
  [$flop getName] [$old_net getName] [$best getName] [$gate getName] [$gated getName] [expr {$best_distance / $um}]]
