# Stepping-B change on a copy of the routed base top
#
# 1. The revision field: ID reads 0x7B1A0002 in place of 0x7B1A0001, so the
#    read data of bits 0 and 1 changes when the address is that of ID. Each of
#    the two read-data registers takes, in its enabled term, the read value of
#    its bit; that value is gated with a decode of apb_paddr == 0: bit 0 is
#    cleared there, bit 1 set. Seven cells, in the pclk domain.
# 2. The stepping-B slice's abstract: it has obstruction shapes at its edge
#    that the base slice's has not (the slice ECO's wiring to bc_data[289]).
#    Those shapes (ECO_NEW_SHAPES, from abstract_conflicts.py) are held clear
#    over every slice by routing obstructions while the top is routed here,
#    and the nets that cross them (ECO_CONFLICT_NETS) are routed again; the
#    obstructions are removed before the database is written.
# 3. The broadcast of bc_data[289]: the base slice does not read it, so the
#    base top leaves it untimed. With the stepping-B slice's views it is
#    timed, and the failing paths alone are repaired on the global routes.
# Outline, pins, macros and the clock tree stay as they are; only new and
# resized cells are legalised, and only the nets whose pins changed, whose
# cells moved or resized, or that cross the new shapes are routed again.

set start [clock seconds]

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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the base top"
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

# Each cell's master and each net's pins before the change, to find what the
# change and the repair touch
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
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

# Timing on the extracted routes of the base top, with the stepping-B slice
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set broadcast_pins [get_pins -of_objects [get_cells -filter "ref_name == tbu_slice" *] -filter "name == bc_data\[289\]"]
if {[llength $broadcast_pins] != 8} {
  error "ECO: [llength $broadcast_pins] slice pins bc_data\[289\], expected 8"
}
proc report_broadcast {stage} {
  set setup 1e9
  set hold 1e9
  foreach pin $::broadcast_pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "ECO slack %s: bc_data\[289\] at the slices setup %.1f ps, hold %.1f ps; top setup %.1f ps, hold %.1f ps" \
    $stage $setup $hold [worst_slack -max] [worst_slack -min]]
}
report_broadcast base

# Open incremental global routing and take out the fill
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fill] fill cells taken out"

# The new shapes of the stepping-B abstract, as routing obstructions over
# every slice while the top is routed here
set obstructions {}
set handle [open $::env(ECO_NEW_SHAPES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line layer_name x1 y1 x2 y2 slice
  set layer [[$db getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO: no layer $layer_name"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
close $handle
if {![llength $obstructions]} {
  error "ECO: no new shape of the stepping-B abstract"
}
puts "ECO: [llength $obstructions] shapes of the stepping-B abstract held clear"

# The nets that cross its new shapes lose their wires
set conflict_nets {}
set handle [open $::env(ECO_CONFLICT_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  lappend conflict_nets $net
}
close $handle
foreach net $conflict_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $conflict_nets] nets that cross the new shapes are routed again"


set added_cells {}
proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}
# Nets take their driver's name and _y, since a netlist may not give a cell
# and a net one name
proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# The address bits as the APB logic reads them: each port's net, through the
# port buffer that the flow keeps
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The two read-data registers, and the AND-OR cell of each that takes the
# read value (A1) when the access is a read (A2, A3) or holds the register
# (B1, B2)
set value_pins {}
foreach bit {0 1} {
  set register [find_inst "u_apb_regs.apb_prdata\[$bit\]\$_DFFE_PP_"]
  set mux [[driver [[$register findITerm D] getNet]] getInst]
  if {![string match AO32x* [[$mux getMaster] getName]]} {
    error "ECO: the next state of apb_prdata\[$bit\] comes from [[$mux getMaster] getName], not an AO32"
  }
  dict set value_pins $bit [$mux findITerm A1]
}
lassign [[[dict get $value_pins 0] getInst] getLocation] x y

# Decode apb_paddr == 0: three OR4 over the twelve bits, then NOR3 (the
# address is 0) and OR3 (it is not)
set groups {}
foreach group {0 1 2} {
  set or4 [add_cell OR4x1_ASAP7_75t_R "stepping_b_id_addr_or$group" $x $y]
  foreach pin {A B C D} index [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
    [$or4 findITerm $pin] connect [port_net "apb_paddr\[$index\]"]
  }
  set net [add_net "stepping_b_id_addr_or${group}_y"]
  [$or4 findITerm Y] connect $net
  lappend groups $net
}
set is_id [add_net stepping_b_id_selected_y]
set not_id [add_net stepping_b_id_not_selected_y]
set nor3 [add_cell NOR3x1_ASAP7_75t_R stepping_b_id_selected $x $y]
set or3 [add_cell OR3x1_ASAP7_75t_R stepping_b_id_not_selected $x $y]
foreach pin {A B C} net $groups {
  [$nor3 findITerm $pin] connect $net
  [$or3 findITerm $pin] connect $net
}
[$nor3 findITerm Y] connect $is_id
[$or3 findITerm Y] connect $not_id

# Bit 0 reads 0 at ID: its read value AND not ID. Bit 1 reads 1 at ID: its
# read value OR ID
foreach bit {0 1} master {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} select [list $not_id $is_id] {
  set iterm [dict get $value_pins $bit]
  set value [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set gate [add_cell $master "stepping_b_id_bit$bit" $x $y]
  [$gate findITerm A] connect $value
  [$gate findITerm B] connect $select
  set net [add_net "stepping_b_id_bit${bit}_y"]
  [$gate findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "ECO: apb_prdata\[$bit\] reads [plain [$value getName]] through $master with [$select getName]"
}
global_connect

# Global routes of the changed and crossing nets, for the timing of the
# broadcast; then repair its failing paths alone, and no other cell
set first_round {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set first_round $name $net
    }
  }
}
foreach net [dict values $first_round] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_broadcast "revision field, global route"
global_route -start_incremental

# Size the cells on the failing paths to the slice pins bc_data[289], one cell
# at a time, keeping a size only where it raises the worst slack of those
# pins; no other cell changes
proc broadcast_slack {} {
  set slack 1e9
  foreach pin $::broadcast_pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
proc sizes_of {cell} {
  set lib_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
  set names {}
  foreach equivalent [sta::find_equiv_cells $lib_cell] {
    set name [get_property $equivalent name]
    if {![string match *xp* $name] && ![string match *x1p* $name] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}
for {set pass 1} {$pass <= 3 && [broadcast_slack] < 0} {incr pass} {
  foreach pin $broadcast_pins {
    if {[get_property $pin slack_max] >= 0} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max]
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        set cell [get_cells -of_objects $point_pin]
        if {![regexp {^(DFF|SDF|ICG|tbu_slice)} [get_property $cell ref_name]]} {
          lappend cells $cell
        }
      }
    }
    foreach cell [lreverse $cells] {
      set name [get_full_name $cell]
      set best [get_property $cell ref_name]
      set best_slack [broadcast_slack]
      foreach size [sizes_of $cell] {
        replace_cell $name $size
        set slack [broadcast_slack]
        if {$slack > $best_slack + 0.1} {
          set best $size
          set best_slack $slack
        }
      }
      replace_cell $name $best
    }
  }
  puts [format "ECO: sizing pass %d, bc_data\[289\] setup %.1f ps" $pass [broadcast_slack]]
}
report_broadcast "repaired, global route"


# Legalise the new and resized cells alone
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set movable $inst 1
  }
}
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $movable $inst]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement
set added 0
set resized 0
foreach inst [dict keys $movable] {
  if {[dict exists $masters_before [$inst getName]]} {
    incr resized
    puts "ECO: resized [plain [$inst getName]] from [dict get $masters_before [$inst getName]] to [[$inst getMaster] getName]"
  } else {
    incr added
    lassign [$inst getLocation] lx ly
    puts [format "ECO: added %s %s at (%.2f, %.2f)" [[$inst getMaster] getName] [plain [$inst getName]] \
      [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
  }
}

# Put back the fill that no new or resized cell covers
set boxes [lmap inst [dict keys $movable] {$inst getBBox}]
set restored 0
foreach entry $fill {
  lassign $entry name master_name fx fy orient
  set master [$db findMaster $master_name]
  set x1 [expr {$fx + [$master getWidth]}]
  set y1 [expr {$fy + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    if {$fx < [$box xMax] && $x1 > [$box xMin] && $fy < [$box yMax] && $y1 > [$box yMin]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ECO: [expr {[llength $fill] - $restored}] fill cells give way to the new and resized cells"
global_connect

# Route again every net whose pins changed, or whose cells moved or changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [dict keys $movable] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $conflict_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, $resized resized, [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_broadcast "global route"

write_db $::env(ECO_PLACED_ODB)
set route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The obstructions go again: the stepping-B slice's GDS holds those shapes
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_broadcast "detailed route"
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
