# Stepping-B change on a copy of the routed base top, in metal alone
#
# 1. The revision field: each bit of ID's revision field has a tie-high and a
#    tie-low cell side by side (rtl/top/rev_ties.sv, placed by
#    flow/tbu/place_rev_ties.tcl), the read-multiplexer gate of the bit wired
#    to one of them. The patched top's synthesis (ECO_NETLIST) tells which cell
#    each bit reads in stepping B; where that is the other cell of the pair,
#    the gate's pins move to it (0x0001 to 0x0002: bit 0 from the tie-high to
#    the tie-low, bit 1 from the tie-low to the tie-high). The rewired cells
#    and nets lose dont_touch, which the base kept on them.
# 2. The stepping-B slice's abstract: where it has obstruction shapes that the
#    base slice's has not (ECO_NEW_SHAPES, from abstract_conflicts.py), those
#    are held clear over every slice by routing obstructions while the top is
#    routed here, and the top nets that cross them (ECO_CONFLICT_NETS) are
#    routed again; the obstructions go before the database is written.
# No cell is added, removed, resized or moved, and the fill stays: only the
# rewired nets and the crossing ones are routed again. The broadcast of
# bc_data[289] needs no repair: the base top times it against the slice's
# input budget (constraints/tbu_func.sdc), and it is reported here with the
# stepping-B slice's views.

set start [clock seconds]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Timing on the extracted routes, with the constraints read after the
# extraction so that the port budgets count from the mean clock arrival
proc time_design {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
proc report_slack {stage} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == tbu_slice" *] -filter "name == bc_data\[289\]"]
  if {[llength $pins] != 8} {
    error "ECO: [llength $pins] slice pins bc_data\[289\], expected 8"
  }
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "ECO slack %s: bc_data\[289\] at the slices setup %.1f ps, hold %.1f ps; top setup %.1f ps at slow, hold %.1f ps at fast" \
    $stage $setup $hold [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# Each cell's master and place, and each net's pins, before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

time_design
report_slack base

# The cell that each bit reads in the patched top's synthesis: the tie net
# of g_bit[i] that some pin other than the tie's own output takes
set handle [open $::env(ECO_NETLIST)]
set netlist [read $handle]
close $handle
proc target_kind {bit} {
  set read {}
  foreach kind {tie_high tie_low} {
    set pattern [format {\.(\w+)\(\\u_apb_regs\.u_rev_ties\.g_bit\[%d\]\.%s \)} $bit $kind]
    foreach {- pin} [regexp -all -inline $pattern $::netlist] {
      if {$pin ni {H L}} {
        lappend read $kind
        break
      }
    }
  }
  if {[llength $read] != 1} {
    error "ECO: bit $bit of the revision field reads [llength $read] tie nets in $::env(ECO_NETLIST), one wanted"
  }
  return [lindex $read 0]
}

# The pairs of the layout by bit, each cell with its output net
set pairs {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $::env(REVISION_TIES) $name] || ![regexp {g_bit\[(\d+)\]\.u_(tie_high|tie_low)$} $name -> bit kind]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pairs $bit $kind [list $inst [$iterm getNet]]
    }
  }
}
if {[dict size $pairs] != $::env(REVISION_BITS)} {
  error "ECO: [dict size $pairs] bits of the revision field in the base top, $::env(REVISION_BITS) wanted"
}

# Rewire each bit whose read cell differs; return the nets that changed
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set rewired {}
set value_base 0
set value_b 0
foreach bit [lsort -integer [dict keys $pairs]] {
  set pair [dict get $pairs $bit]
  if {![dict exists $pair tie_high] || ![dict exists $pair tie_low]} {
    error "ECO: bit $bit lacks a cell of its pair"
  }
  lassign [dict get $pair tie_high] high_inst high_net
  lassign [dict get $pair tie_low] low_inst low_net
  set high_loads [loads_of $high_net]
  set low_loads [loads_of $low_net]
  if {[llength $high_loads] && ![llength $low_loads]} {
    set current tie_high
  } elseif {[llength $low_loads] && ![llength $high_loads]} {
    set current tie_low
  } else {
    error "ECO: bit $bit reads [llength $high_loads] pins of its tie-high and [llength $low_loads] of its tie-low, one cell wanted"
  }
  set wanted [target_kind $bit]
  set value_base [expr {$value_base | (($current eq "tie_high") << $bit)}]
  set value_b [expr {$value_b | (($wanted eq "tie_high") << $bit)}]
  if {$wanted eq $current} {
    continue
  }
  lassign [dict get $pair $current] from_inst from_net
  lassign [dict get $pair $wanted] to_inst to_net
  foreach object [list $high_inst $low_inst $high_net $low_net] {
    $object setDoNotTouch 0
  }
  foreach iterm [loads_of $from_net] {
    $iterm disconnect
    $iterm connect $to_net
    puts "ECO: bit $bit, [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] moved from [plain [$from_inst getName]] to [plain [$to_inst getName]]"
  }
  lappend rewired $from_net $to_net
}
puts [format "ECO: revision field 0x%04X in the base, 0x%04X in the patched synthesis; %d nets rewired" \
  $value_base $value_b [llength $rewired]]
if {![llength $rewired]} {
  error "ECO: the patched synthesis reads the same revision as the base top"
}

# The new shapes of the stepping-B abstract, as routing obstructions over
# every slice while the top is routed here
set obstructions {}
set handle [open $::env(ECO_NEW_SHAPES)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name x1 y1 x2 y2 slice
  set layer [[$db getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO: no layer $layer_name"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
close $handle
puts "ECO: [llength $obstructions] shapes of the stepping-B abstract held clear"

# The nets that cross them, with the rewired ones, lose their wires and are
# routed again
set conflict_nets {}
set handle [open $::env(ECO_CONFLICT_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  lappend conflict_nets $net
}
close $handle
set touched {}
foreach net [concat $rewired $conflict_nets] {
  dict set touched [$net getName] $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $rewired] rewired nets and [llength $conflict_nets] nets that cross the new shapes routed again"
global_route -end_incremental
write_db $::env(ECO_PLACED_ODB)
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "ECO: [check_antennas] nets with antenna violations (the kit has no antenna rules)"

# The obstructions go again: the stepping-B slice's GDS holds those shapes
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Every cell as it was: master, place and orientation; and the nets whose
# pins changed are the rewired ones alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend changed "[plain $name] added"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed "[plain $name] changed from [dict get $cells_before $name] to $now"
  }
}
set cells_now [llength [$block getInsts]]
if {$cells_now != [dict size $cells_before]} {
  lappend changed "[dict size $cells_before] cells before, $cells_now after"
}
set pins_changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr pins_changed
    if {[lsearch -exact [lmap other $rewired { $other getName }] $name] < 0} {
      lappend changed "net [plain $name] changed its pins"
    }
  }
}
if {[llength $changed]} {
  foreach text [lrange $changed 0 19] {
    puts "ECO: $text"
  }
  error "ECO: [llength $changed] changes beyond the rewired nets; the change must be in metal alone"
}
puts "ECO: 0 cells added, removed, resized or moved; $pins_changed nets changed their pins, [dict size $touched] nets routed again"

time_design
report_slack "detailed route"
set setup 1e9
set hold 1e9
foreach bit {0 1} {
  set pin [get_pins "u_apb_regs.apb_prdata\[$bit\]\$_DFFE_PP_/D"]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "ECO slack revision field: apb_prdata\[1:0\] setup %.1f ps, hold %.1f ps" $setup $hold]
puts [format "ECO: done in %d s" [expr {[clock seconds] - $start}]]
write_db $::env(ECO_ODB)
