# Stepping-B reserves of a routed slice

# Load the slow corner alone, with the tree propagated
foreach lib $::env(RESERVES_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESERVES_ODB)
set ::clock_tree_built 1
read_sdc $::env(RESERVES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take sign-off's parasitics where given, else extract
if {[info exists ::env(RESERVES_SPEF)] && [file exists $::env(RESERVES_SPEF)]} {
  read_spef $::env(RESERVES_SPEF)
  puts "Parasitics: $::env(RESERVES_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "Parasitics: extracted with the platform's rules"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_flops $::env(NEW_FLOPS)
set failures 0

proc verdict {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "SHORT $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Database names keep escapes before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Setup slack of the bypass loop: the occluder bits of the written state word
# (tile-index match, depth compare and select), the rest of that word, the
# forwarded word into update, and the state banks' inputs
set groups [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^u_zstate\.write_state\[(\d+)\]} $name -> bit]} {
    set group [expr {$bit < 24 ? "occluder" : "state word"}]
    dict lappend groups $group "$name/D"
  } elseif {[regexp {^u_zstate\.update_state\[} $name]} {
    dict lappend groups "forwarded word" "$name/D"
  } elseif {[regexp {^u_state_bank\d\.u_ram$} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        dict lappend groups "state bank inputs" "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set target $::env(SLACK_TARGET_PS)
set loop_worst 1e9
dict for {group pins} $groups {
  set worst 1e9
  set where ""
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < $worst} {
      set worst $slack
      set where $pin
    }
  }
  set loop_worst [expr {min($loop_worst, $worst)}]
  puts [format "Bypass loop, %-18s %4d endpoints, worst setup slack %6.1f ps at %s" $group [llength $pins] $worst $where]
}
verdict [expr {$loop_worst >= $target}] [format "bypass loop setup slack at SS: %.1f ps, at least %s ps" $loop_worst $target]
report_checks -path_delay max -to [get_pins [dict get $groups occluder]] -format full -digits 1

# Placement density between the state banks, in the channel between their
# facing edges over their height, and in a window around each register that
# a new flop copies, where the new flop and its gates go
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_state_bank\d\.u_ram$} [plain [$inst getName]]]} {
    lappend banks [$inst getBBox]
  }
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks] west east
set channel [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] [$east xMin] [expr {max([$west yMax], [$east yMax])}]]

# Area of cells over free area in a box: fill cells count as free, macros
# and their halos as taken
proc overlap {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  set w [expr {min($a1, $x1) - max($a0, $x0)}]
  set h [expr {min($b1, $y1) - max($b0, $y0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

proc density {box} {
  lassign $box x0 y0 x1 y1
  set cells 0.0
  set blocked 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] a0 b0 a1 b1
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lassign [list [expr {$a0 - [$halo xMin]}] [expr {$b0 - [$halo yMin]}] [expr {$a1 + [$halo xMax]}] [expr {$b1 + [$halo yMax]}]] a0 b0 a1 b1
      }
      set blocked [expr {$blocked + [overlap $box $a0 $b0 $a1 $b1]}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cells [expr {$cells + [overlap $box $a0 $b0 $a1 $b1]}]
  }
  set core [$::block getCoreArea]
  set free [expr {[overlap $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]] - $blocked}]
  return [list [expr {100.0 * $cells / $free}] [expr {$free / $::dbu / $::dbu}]]
}

set density_limit $::env(DENSITY_LIMIT_PCT)
lassign $channel x0 y0 x1 y1
lassign [density $channel] percent free
verdict [expr {$percent < $density_limit}] [format "density in the channel between the state banks (%.1f,%.1f)-(%.1f,%.1f) um: %.1f%% of %.0f um2 free area, below %s%%" \
  [um $x0] [um $y0] [um $x1] [um $y1] $percent $free $density_limit]

set half [expr {round($::env(DENSITY_WINDOW_UM) * $dbu / 2)}]
set densest 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach register $::env(NEIGHBOUR_REGISTERS) {
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [density [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]] percent free
      puts [format "  density %5.1f%% in the %s um window around %s at (%.1f, %.1f)" $percent $::env(DENSITY_WINDOW_UM) $register [um $x] [um $y]]
      set densest [expr {max($densest, $percent)}]
    }
  }
}
verdict [expr {$densest < $density_limit}] [format "density around the copied registers: at most %.1f%%, below %s%%" $densest $density_limit]

# Clock leaves: the sinks on each leaf net of the tree, against the most
# sinks that the tree gave one leaf, and the clock-pin slew against the limit
set leaf_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne ""} {
    dict set leaf_sinks [$net getName] [list $sinks $driver]
  }
}
set most 0
dict for {name entry} $leaf_sinks {
  set most [expr {max($most, [lindex $entry 0])}]
}
puts "Clock tree: [dict size $leaf_sinks] leaf nets, at most $most sinks on one leaf"

# Leaves that clock the registers beside the new flops: those of the same
# fields, named as in the RTL
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set room 0
set leaves {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach register $::env(NEIGHBOUR_REGISTERS) {
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      set net [[$inst findITerm CLK] getNet]
      dict lappend leaves [$net getName] $name
      break
    }
  }
}
dict for {leaf names} $leaves {
  lassign [dict get $leaf_sinks $leaf] sinks driver
  set slew 0.0
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set free [expr {$most - $sinks}]
  incr room $free
  lassign [$driver getLocation] x y
  puts [format "  leaf %-26s %-20s at (%5.1f, %5.1f): %3d sinks, %2d free, clock-pin slew %4.1f ps (SS), %3d of the neighbours" \
    $leaf [[$driver getMaster] getName] [um $x] [um $y] $sinks $free $slew [llength $names]]
}
verdict [expr {$room >= $new_flops}] "clock leaves next to the new flops: $room free sinks, $new_flops wanted"

# Scan chains: trace each from its scan input port through SI pins, across
# the buffers of hold repair, to its scan output port
proc chain_step {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set length 0
  set net [$port getNet]
  while {$net ne "NULL"} {
    set next [chain_step $net]
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  dict set lengths $index $length
}
set longest 0
set room 0
set chain_limit $::env(SCAN_CHAIN_LIMIT)
foreach index [lsort -integer [dict keys $lengths]] {
  set length [dict get $lengths $index]
  set longest [expr {max($longest, $length)}]
  incr room [expr {$chain_limit - $length}]
}
puts "Scan chains: [join [lmap index [lsort -integer [dict keys $lengths]] {dict get $lengths $index}] {, }]"
verdict [expr {$longest + $new_flops <= $chain_limit}] \
  "scan: longest chain $longest flops, at most $chain_limit with all $new_flops new flops on it ($room places in all)"

if {$failures} {
  puts "Reserves: $failures short"
  if {[info exists ::env(RESERVES_STRICT)]} {
    exit 1
  }
} else {
  puts "Reserves: all held"
}
