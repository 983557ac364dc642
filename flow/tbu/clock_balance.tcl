# Top clock balance after the tree

# Each column's spine registers are clocked with its slices' registers: their
# mean arrival at the slow corner is brought to the arrival at the slices'
# clock pins plus the slices' insertion delay, which the slow timing view
# gives as min_clock_tree_path and max_clock_tree_path (their mean is taken).
# Buffers are added to or taken from the head of each column's delay chain.
# Then timing is repaired as at the slice.
# The flow sources this hook inside a procedure: name what the procedures share
global block
set block [ord::get_db_block]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set corner slow

# The insertion delay of the slices' clock pins, read from their view
source flow/tbu/view_insertion.tcl

# Mean of the early and late rising clock arrival at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "Clock balance: no rising clock arrival at $pin"
}

# Register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set view [view_insertion $::env(SLICE_VIEWS)/tbu_slice_slow.lib]

# Columns: their slices' pins and a sample of their spine registers
set columns {}
foreach net [$block getNets] {
  if {[regexp {^clk_leaf_(\d+)$} [$net getName] -> column]} {
    set registers [registers_below $net]
    set step [expr {max(1, [llength $registers] / 200)}]
    set sample {}
    for {set k 0} {$k < [llength $registers]} {incr k $step} {
      lappend sample [lindex $registers $k]
    }
    set pins {}
    foreach row {north south} {
      set branch [$block findNet clk_slice_${column}_${row}_out]
      if {$branch ne "NULL"} {
        foreach iterm [$branch getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    dict set columns $column [list $pins $sample [llength $registers]]
  }
}

# Return the gap of each column: registers' mean arrival less the slices'
proc column_gaps {columns view corner} {
  estimate_parasitics -placement
  set gaps {}
  dict for {column entry} $columns {
    lassign $entry pins sample
    set target 0.0
    foreach pin $pins {
      set slew [get_property [get_pins $pin] slew_max]
      set insertion [mean_insertion $view $slew]
      set target [expr {$target + [clock_arrival $pin $corner] + $insertion}]
    }
    set target [expr {$target / [llength $pins]}]
    set mean 0.0
    foreach pin $sample {
      set mean [expr {$mean + [clock_arrival $pin $corner]}]
    }
    set mean [expr {$mean / [llength $sample]}]
    dict set gaps $column [list [expr {$mean - $target}] $mean $target]
  }
  return $gaps
}

# Chain buffers of a column, head first
proc chain_of {column} {
  set net [[ord::get_db_block] findNet clk_leaf_$column]
  set chain {}
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match clk_chain_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

set step_delay 18.0
for {set round 1} {$round <= 8} {incr round} {
  set gaps [column_gaps $columns $view $corner]
  set changed 0
  dict for {column gap} $gaps {
    lassign $gap delta mean target
    set chain [chain_of $column]
    puts [format "Clock balance round %d: column %d registers %.1f ps, slices %.1f ps, gap %.1f ps, chain %d" \
      $round $column $mean $target $delta [llength $chain]]
    set count [expr {int(round(-$delta / $step_delay))}]
    if {abs($delta) <= $tolerance || $count == 0} {
      continue
    }
    set changed 1
    if {$count > 0} {
      # Clock the registers later: buffers before the head of the chain
      for {set k 0} {$k < $count} {incr k} {
        set head [lindex [chain_of $column] 0]
        set tap [[[$head findITerm A] getNet] getName]
        unset_dont_touch [list [$head getName] $tap]
        lassign [$head getLocation] x y
        insert_buffer -buffer_cell $::env(CLOCK_CHAIN_CELL) -load_pins [list "[$head getName]/A"] \
          -buffer_name clk_chain_${column}_added -net_name clk_chain_${column}_added \
          -location [list [expr {double($x) / [$block getDbUnitsPerMicron] - 0.6}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        set_dont_touch [list [$head getName] $tap]
      }
    } else {
      # Clock them earlier: take buffers off the head, keeping one
      set chain [chain_of $column]
      foreach inst [lrange $chain 0 [expr {min(-$count, [llength $chain] - 1) - 1}]] {
        set tap [[[$inst findITerm A] getNet] getName]
        unset_dont_touch [list [$inst getName] $tap]
        remove_buffers [$inst getName]
        set_dont_touch [list $tap]
      }
    }
  }
  if {!$changed} {
    break
  }
}
set_dont_touch [lmap inst [concat {*}[lmap column [dict keys $columns] { chain_of $column }]] { $inst getName }]
detailed_placement
estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

# Repair timing as at the slice
source flow/common/cts_post.tcl
