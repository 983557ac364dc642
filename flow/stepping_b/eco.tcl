# Stepping-B change on the routed base slice

source [file join [file dirname [info script]] change.tcl]
set start [clock seconds]

# Load both corners, the routed base slice and its functional constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Database names keep escapes before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the base slice"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}

# Report the slack of the changed endpoints and the worst of the slice
proc report_slack {stage} {
  set pins {}
  foreach inst [concat $::new_registers $::gated_registers] {
    lappend pins [get_pins [plain [$inst getName]]/D]
  }
  set changed ""
  if {[llength $pins]} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set changed [format "changed endpoints setup %.1f ps, hold %.1f ps; " $setup $hold]
  }
  puts [format "ECO slack %s: %sslice setup %.1f ps, hold %.1f ps" $stage $changed [worst_slack -max] [worst_slack -min]]
}

# Every cell and net that the change adds or touches
set new_registers {}
set gated_registers {}
set scan_joins {}
set added_cells {}
set touched_nets {}
set net_count 0

proc new_net {} {
  incr ::net_count
  set net [odb::dbNet_create $::block "stepping_b_net_$::net_count"]
  dict set ::touched_nets [$net getName] $net
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  dict set ::touched_nets [$net getName] $net
}

proc disconnect {iterm} {
  set net [$iterm getNet]
  dict set ::touched_nets [$net getName] $net
  $iterm disconnect
}

proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# Open incremental global routing, so that the nets touched below are routed again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Take out the fill, which legalisation would otherwise collide with; what
# the new cells leave free is put back as it was
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fill] fill cells taken out"
estimate_parasitics -placement
report_slack base

# Add each discard register beside its depth-test partner, with the
# partner's cell, clock net and scan enable net. Its name keeps the escapes
# that the database gives every register, or a DEF reader takes its brackets
# for bus indices
set substitute {}
set partners {}
dict for {old new} $change_copies {
  set partner [find_inst $old]
  lassign [$partner getLocation] x y
  set register [add_cell [[$partner getMaster] getName] [string map {[ \\[ ] \\]} $new] $x $y]
  connect $register CLK [[$partner findITerm CLK] getNet]
  connect $register SE [[$partner findITerm SE] getNet]
  set output [new_net]
  connect $register QN $output
  dict set substitute [[$partner findITerm QN] getNet] $output
  lappend new_registers $register
  dict set partners $register $partner
}

# The discard bit of the broadcast port stands for its depth-test bit
dict for {old new} $change_ports {
  set net [[$block findBTerm $new] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
    [$block findBTerm $new] connect $net
  }
  dict set substitute [[$block findBTerm $old] getNet] $net
  dict set touched_nets [$net getName] $net
}

# Copy the partners' next-state logic: every gate whose fan-in reaches a
# depth-test register or port bit is copied, reading the copies of its
# inputs; gates that do not reach them are shared
proc depends {net} {
  if {[dict exists $::substitute $net]} {
    return 1
  }
  if {[dict exists $::depends_on $net]} {
    return [dict get $::depends_on $net]
  }
  dict set ::depends_on $net 0
  set iterm [driver $net]
  if {$iterm ne "" && ![is_register [$iterm getInst]]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [depends [$input getNet]]} {
        dict set ::depends_on $net 1
        break
      }
    }
  }
  return [dict get $::depends_on $net]
}
set depends_on {}

proc copy_net {net} {
  if {[dict exists $::substitute $net]} {
    return [dict get $::substitute $net]
  }
  if {![depends $net]} {
    return $net
  }
  set gate [[driver $net] getInst]
  lassign [$gate getLocation] x y
  set copy [add_cell [[$gate getMaster] getName] "stepping_b_[plain [$gate getName]]" $x $y]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [new_net]
      connect $copy [[$iterm getMTerm] getName] $output
      dict set ::substitute [$iterm getNet] $output
    }
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      connect $copy [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
    }
  }
  return [dict get $::substitute $net]
}

foreach register $new_registers {
  set partner [dict get $partners $register]
  connect $register D [copy_net [[$partner findITerm D] getNet]]
}
puts "ECO: [llength $new_registers] registers and [expr {[llength $added_cells] - [llength $new_registers]}] copied gates"

# Follow a net through buffers, inverters and delay cells, as hold repair
# puts them on scan paths, to the scan inputs and ports that it reaches
proc scan_reach {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0 && ![string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
    return 0
  }
  set reach [llength [$output getBTerms]]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      if {![scan_reach $load]} {
        return 0
      }
      incr reach
    }
  }
  return [expr {$reach > 0}]
}

# Gate the depth-test flag of the update stage with the discard flag at every
# functional load: the loads read the flag's complement, so they now read
# that complement or the discard flag
lassign $change_gated gated gate
set flag [find_inst $gated]
set flag_output [[$flag findITerm QN] getNet]
set gate_register [find_inst $gate]
set loads {}
foreach iterm [$flag_output getITerms] {
  if {[$iterm isInputSignal] && ![scan_reach $iterm]} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "ECO: $gated has no functional load"
}
set first [lindex $loads 0]
lassign [[$first getInst] getLocation] x y
set inverter [add_cell $::env(ECO_INVERTER) stepping_b_discard_inverter $x $y]
connect $inverter A [[$gate_register findITerm QN] getNet]
set discard [new_net]
connect $inverter Y $discard
set or_gate [add_cell $::env(ECO_OR) stepping_b_discard_or $x $y]
connect $or_gate A $flag_output
connect $or_gate B $discard
set gated_net [new_net]
connect $or_gate Y $gated_net
foreach iterm $loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  disconnect $iterm
  connect $inst $pin $gated_net
}
puts "ECO: $gated gated at [llength $loads] loads ([join [lmap iterm $loads {plain [[$iterm getInst] getName]}] {, }])"

# The registers that the gated flag reaches, for the slack report
set seen {}
set nets [list $gated_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend gated_registers $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "ECO: the gated flag reaches [llength $gated_registers] registers"

# The scan inputs that a net reaches through such cells
proc scan_pins {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return [list "[plain [[$iterm getInst] getName]]/SI"]
  }
  set pins {}
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[scan_pins $load]
    }
  }
  return $pins
}

# Join each new register to its partner's scan chain, right after the
# partner: the partner's scan successor, or its scan output port, moves to
# the new register's output
foreach register $new_registers {
  set partner [dict get $partners $register]
  set output [[$partner findITerm QN] getNet]
  set successor ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [scan_reach $iterm]} {
      set successor $iterm
    }
  }
  set new_output [[$register findITerm QN] getNet]
  lappend scan_joins "[plain [$register getName]]/SI"
  if {$successor ne ""} {
    lappend scan_joins {*}[scan_pins $successor]
    set inst [$successor getInst]
    set pin [[$successor getMTerm] getName]
    disconnect $successor
    connect $inst $pin $new_output
  } else {
    set port ""
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port $bterm
      }
    }
    if {$port eq ""} {
      error "ECO: [$partner getName] is on no scan chain"
    }
    $port disconnect
    $port connect $new_output
  }
  connect $register SI $output
}

# Legalise the new cells alone: lock every other cell, and give each back its
# own status afterwards
set status {}
set is_added {}
foreach inst $added_cells {
  dict set is_added $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement

# Put back the fill that no new cell covers
set boxes [lmap inst $added_cells {$inst getBBox}]
set restored 0
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ECO: [expr {[llength $fill] - $restored}] fill cells give way to the new cells"

# Join each new register to the nearest leaf of its partner's clock: the
# leaf nets below the same clock gate or port, with a free sink
proc clock_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [$net getName]
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver $net] eq ""} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$sinks} {
    dict set leaves $net [list [clock_root $net] $sinks]
    set most [expr {max($most, $sinks)}]
  }
}
foreach register $new_registers {
  set net [[$register findITerm CLK] getNet]
  set root [lindex [dict get $leaves $net] 0]
  lassign [$register getLocation] x y
  set nearest ""
  set distance 1e12
  dict for {leaf entry} $leaves {
    lassign $entry leaf_root sinks
    if {$leaf_root ne $root || $sinks >= $most} {
      continue
    }
    lassign [[[driver $leaf] getInst] getLocation] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  if {$nearest ne $net} {
    disconnect [$register findITerm CLK]
    connect $register CLK $nearest
  }
  dict set leaves $nearest [list $root [expr {[lindex [dict get $leaves $nearest] 1] + 1}]]
  puts [format "ECO: %s at (%.2f, %.2f) on leaf %s, %.1f um from its buffer" [plain [$register getName]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$nearest getName] [expr {$distance / $dbu}]]
}

# Supply pins of the new cells
global_connect

# Route the touched nets again: their old wires go, and the incremental
# global route gives them new guides
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $added_cells] cells added, [dict size $touched_nets] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "global route"

# Save the placed change, then route it in detail
write_db $::env(ECO_PLACED_ODB)
set route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again: repair and route, at most
# three times
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill the gaps left beside the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Report on the extracted routes, in the functional mode and then at the new
# scan joins in the shift mode
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack "detailed route"
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set hold 1e9
foreach pin $scan_joins {
  set hold [expr {min($hold, [get_property [get_pins $pin] slack_min])}]
}
puts [format "ECO slack shift mode: hold %.1f ps at the %d scan inputs joined anew; slice hold %.1f ps" \
  $hold [llength $scan_joins] [worst_slack -min]]
puts [format "ECO: done in %d s" [expr {[clock seconds] - $start}]]
write_db $::env(ECO_ODB)
