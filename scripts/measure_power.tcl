# Power of the top and its slices over activity windows
proc stamp {text} {
  puts "[clock format [clock seconds] -format %T] $text"
  flush stdout
}

# Read the typical-corner cells and the SRAMs
foreach lib [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

# Link the top's netlist with the slice's netlist in each slice instance
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tbu
set slices [get_cells -filter "ref_name == tbu_slice" *]
set slice_names [lmap slice $slices {get_full_name $slice}]
stamp "linked tbu with [llength $slices] slice instances: [join $slice_names {, }]"

# Annotate the top's wires, then each slice's
read_spef $::env(TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(SLICE_SPEF)
}
stamp "read the parasitics of the top and of every slice"

# Take the clocks, mode constants and port conditions of the functional
# constraints. The port budgets are left out, because they need a timing
# update that power does not use.
set in [open $::env(SDC)]
while {[gets $in line] >= 0} {
  if {[regexp {^(create_clock|set_case_analysis|set_driving_cell|set_load) } $line]} {
    eval $line
  }
}
close $in
set_propagated_clock [all_clocks]
stamp "clocks: [join [lmap clock [all_clocks] {format {%s %s ps} [get_full_name $clock] [get_property $clock period]}] {, }]"

# Level of each leaf instance: the top, or the slice that holds it
proc level_of {name} {
  set cut [string first / $name]
  return [expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}]
}
set levels [concat top $slice_names]
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]

# Sort the leaf instances into parts: SRAMs, registers, clock tree and
# logic. The clock tree of each level is traced from its clock pins
# through buffers, inverters and clock gates to the registers.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set registers [all_registers -cells]
set part [dict create]
foreach inst $registers {
  dict set part [get_full_name $inst] register
}
foreach inst $macros {
  dict set part [get_full_name $inst] macro
}
proc trace_clock_tree {net_names} {
  global part
  while {[llength $net_names] > 0} {
    set next {}
    foreach net [get_nets -quiet $net_names] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        # Go on inside a slice on the net of its clock pin
        if {[get_property $pin is_hierarchical]} {
          lappend next [get_full_name $pin]
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $part $name]} {
          continue
        }
        dict set part $name clock_tree
        set cell [get_lib_cells -of_objects $inst]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![string match ICG* [get_name $cell]]} {
          puts "the clock reaches [get_full_name $pin], which is no buffer, inverter or clock gate"
          continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend next [get_full_name [get_nets -of_objects $output]]
        }
      }
    }
    set net_names $next
  }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
trace_clock_tree $clock_ports
set counts [dict create]
dict for {name kind} $part {
  dict incr counts $kind
}
stamp "[llength $leaves] leaf instances: [dict get $counts macro] SRAMs, [dict get $counts register] registers, [dict get $counts clock_tree] clock tree cells"

# Standard cells on an SRAM pin's net: their power depends on the SRAM
# view (pin capacitance and output slew), which is typical-only
set next_to_sram [dict create]
foreach net [get_nets -of_objects [get_pins -of_objects $macros]] {
  foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $part $name] || [dict get $part $name] ne "macro"} {
      dict set next_to_sram $name 1
    }
  }
}
stamp "[dict size $next_to_sram] standard cells share a net with an SRAM pin"

# Each register's level, local name and local clock net
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set net [get_full_name [get_nets -of_objects $pin]]
  set level [level_of $name]
  if {$level ne "top"} {
    set name [string range $name [string length $level/] end]
    set net [string range $net [string length $level/] end]
  }
  lappend register_clocks $inst $level $name $net
}

# Read one window's activity file: for each traced scope, each net's
# time at 1 and toggle count
proc read_activity {file} {
  set in [open $file]
  set duration 0
  set stack {}
  set scopes [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
      continue
    }
    if {[regexp {^\s*\((NET|PORT)\s*$} $line]} {
      lappend stack ""
      continue
    }
    if {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> name low high toggles]} {
      dict set scopes [join [lrange $stack 0 end-1] /] [string map {\\ {}} $name] [list $high $toggles]
      continue
    }
    if {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $in
  return [list $duration $scopes]
}

# Set each net's activity on its leaf pins. Nets of equal activity are
# set together, which keeps the number of commands small.
proc annotate {window level scope_nets duration} {
  if {$level ne "top"} {
    current_instance $level
  }
  set groups [dict create]
  dict for {name values} $scope_nets {
    dict lappend groups $values $name
  }
  set found 0
  dict for {values names} $groups {
    lassign $values high toggles
    set nets [get_nets -quiet $names]
    incr found [llength $nets]
    set density [expr {double($toggles) / $duration}]
    set duty [expr {double($high) / $duration}]
    set pins [get_pins -quiet -of_objects $nets -filter "is_hierarchical == 0"]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    if {$level eq "top"} {
      set ports [get_ports -quiet -filter "direction == input" $names]
      foreach port $ports {
        if {[get_full_name $port] ni $::clock_ports} {
          set_power_activity -input_ports $port -density $density -duty $duty
        }
      }
    }
  }
  # A net that the simulation left out of the file is taken as annotated only
  # where a tie cell drives it: it never toggles, and its level is the
  # cell's (the revision field's tie cells and the spare groups' tie-low
  # cells, whose nets the simulator folds into constants)
  set all_nets [get_nets *]
  set all [llength $all_nets]
  set tied 0
  set missing {}
  if {$found < $all} {
    set seen [dict create]
    foreach net [get_nets -quiet [dict keys $scope_nets]] {
      dict set seen [get_full_name $net] 1
    }
    foreach net $all_nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set cell [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
      if {[regexp {^TIE(HI|LO)} $cell -> value]} {
        set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
        set_power_activity -pins $pins -density 0 -duty [expr {$value eq "HI" ? 1.0 : 0.0}]
        incr tied
      } else {
        lappend missing [get_full_name $net]
      }
    }
  }
  current_instance
  puts [format "ACTIVITY %s %s nets_in_file %d annotated %d of %d nets (%.1f%%), %d more driven by tie cells" $window $level \
    [dict size $scope_nets] $found $all [expr {100.0 * $found / $all}] $tied]
  if {[llength $missing]} {
    puts "ACTIVITY $window $level: no activity for [llength $missing] nets, first [lrange $missing 0 4]"
  }
  return [expr {$found + $tied == $all}]
}

set scope $::env(SCOPE)
set failed 0
foreach window $::env(WINDOWS) {
  stamp "window $window: reading $::env(SAIF_DIR)/$window.saif"
  lassign [read_activity $::env(SAIF_DIR)/$window.saif] duration scopes
  if {$duration == 0} {
    puts "no duration in $::env(SAIF_DIR)/$window.saif"
    exit 1
  }

  # Annotate every level from its own scope of the bench
  foreach level $levels {
    set path [expr {$level eq "top" ? $scope : "$scope/$level"}]
    if {![dict exists $scopes $path]} {
      puts "no activity of $path in $::env(SAIF_DIR)/$window.saif"
      exit 1
    }
    if {![annotate $window $level [dict get $scopes $path] $duration]} {
      set failed 1
    }
  }
  stamp "window $window: $duration ps annotated"

  # Power of the whole unit by the timer's groups
  report_power -digits 9 > $::env(REPORT_DIR)/$window.power.rpt
  set in [open $::env(REPORT_DIR)/$window.power.rpt]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      if {$group eq "Total"} {
        set report_total $total
      }
      puts [format "GROUP %s %s internal_mw %.6f switching_mw %.6f leakage_mw %.6f total_mw %.6f" $window $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
  }
  close $in
  stamp "window $window: power reported"

  # Sum each leaf instance's power by level and part
  set sums [dict create]
  foreach level $levels {
    foreach name {macro clock_tree register logic next_to_sram registers_clocked} {
      dict set sums $level $name {0.0 0.0 0.0 0.0}
    }
  }
  set scene [sta::cmd_scene]
  foreach inst $leaves {
    set name [get_full_name $inst]
    set level [level_of $name]
    set kind [expr {[dict exists $part $name] ? [dict get $part $name] : "logic"}]
    set power [sta::instance_power $inst $scene]
    set keys [list $kind]
    if {[dict exists $next_to_sram $name]} {
      lappend keys next_to_sram
    }
    foreach key $keys {
      set sum [dict get $sums $level $key]
      dict set sums $level $key [lmap a $sum b $power {expr {$a + $b}}]
    }
  }

  # Check that the parts add up to the timer's total
  set parts_total 0.0
  foreach level $levels {
    foreach name {macro clock_tree register logic} {
      set parts_total [expr {$parts_total + [lindex [dict get $sums $level $name] 3]}]
    }
  }
  puts [format "CHECK %s parts_mw %.6f total_mw %.6f" $window [expr {$parts_total * 1e3}] [expr {$report_total * 1e3}]]
  if {abs($parts_total - $report_total) > 0.001 * $report_total} {
    puts "the parts do not add up to the total"
    set failed 1
  }

  # Registers whose clock pin toggles in the window, by level and by the
  # first part of their name
  set clocked [dict create]
  foreach {inst level local net} $register_clocks {
    set path [expr {$level eq "top" ? $scope : "$scope/$level"}]
    if {![dict exists $scopes $path $net] || [lindex [dict get $scopes $path $net] 1] == 0} {
      continue
    }
    set power [sta::instance_power $inst $scene]
    set sum [dict get $sums $level registers_clocked]
    dict set sums $level registers_clocked [lmap a $sum b $power {expr {$a + $b}}]
    regexp {^[^.\[$]+} $local group
    if {![dict exists $clocked "$level $group"]} {
      dict set clocked "$level $group" {0 0.0}
    }
    lassign [dict get $clocked "$level $group"] count total
    dict set clocked "$level $group" [list [incr count] [expr {$total + [lindex $power 3]}]]
  }

  foreach level $levels {
    dict for {name sum} [dict get $sums $level] {
      lassign $sum internal switching leakage total
      puts [format "PART %s %s %s internal_mw %.6f switching_mw %.6f leakage_mw %.6f total_mw %.6f" $window $level $name \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
  }
  dict for {key values} $clocked {
    lassign $values count total
    puts [format "CLOCKED %s %s %d total_mw %.6f" $window $key $count [expr {$total * 1e3}]]
  }

  # Each clock gate's output toggles: a closed gate has none
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    set level [level_of $name]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set local [get_full_name $net]
    set path $scope
    if {$level ne "top"} {
      set local [string range $local [string length $level/] end]
      set path "$scope/$level"
    }
    set toggles unknown
    if {[dict exists $scopes $path $local]} {
      set toggles [lindex [dict get $scopes $path $local] 1]
    }
    puts "GATE $window $name toggles $toggles"
  }
  stamp "window $window: done"
}
exit $failed
