# Stepping-B change on the routed base slice, in metal alone
#
# The change of change.tcl is mapped onto the spare cells of the routed base
# slice: each new register onto a free spare flop on its depth-test partner's
# clock, each copied gate and the two gates of the gated flag onto the free
# spare gate of the same function that adds the least wire. Only nets are
# reconnected and routed again: no cell is added, removed, moved or resized,
# and the fill stays as it is. The spares and their connections are those of
# the base layout (flow/common/spare_cells.tcl): spare gates have every
# input on their group's tie-low net and no output net, and are dont_touch;
# spare flops have D on the tie-low net, CLK on a clock leaf and SI and QN in
# a scan chain. A spare that the change takes keeps its name and place and
# loses dont_touch; a taken flop keeps its place in its chain.
#
# ECO_DRY_RUN=1 maps the change and prints the map and what it lacks, and
# changes nothing.

source [file join [file dirname [info script]] change.tcl]
set start [clock seconds]
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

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

# The function of a master: its name without drive strength and threshold.
# Buffers and hold buffers are one class, as are inverters
proc function {master_name} {
  regsub {_ASAP7_.*$} $master_name {} name
  regsub {x(p?[0-9]+f?)$} $name {} name
  if {[regexp {^(BUF|HB[0-9]*)$} $name]} {
    return BUF
  }
  if {[regexp {^INV$} $name]} {
    return INV
  }
  return $name
}

# Centre of a cell, in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Slack of one pin in one scene: setup (max) or hold (min), the worse edge
proc pin_slack {pin scene kind} {
  with_output_to_variable text {report_slack -scene $scene [get_pins $pin]}
  set worst 1e9
  foreach {- rise_min rise_max fall_min fall_max} [regexp -all -inline {r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach value [expr {$kind eq "max" ? [list $rise_max $fall_max] : [list $rise_min $fall_min]}] {
      if {[string is double -strict $value]} {
        set worst [expr {min($worst, $value)}]
      }
    }
  }
  return $worst
}

# Worst slack over pins, and the pin that has it
proc worst_of {pins scene kind} {
  set worst 1e9
  set where ""
  foreach pin $pins {
    set slack [pin_slack $pin $scene $kind]
    if {$slack < $worst} {
      set worst $slack
      set where $pin
    }
  }
  return [list $worst $where]
}

# A worst slack and its pin as text; a pin list that no check constrains says so
proc slack_text {worst where scene} {
  if {$where eq "" || $worst >= 1e9} {
    return "unconstrained at $scene"
  }
  return [format "%.1f ps at %s (%s)" $worst $scene $where]
}

# Setup at SS and hold at FF of the changed endpoints, and of the slice
proc report_slack_stage {stage} {
  set changed ""
  set pins [concat [lmap inst $::new_registers {format "%s/D" [plain [$inst getName]]}] $::gated_pins]
  if {[llength $pins]} {
    lassign [worst_of $pins slow max] setup setup_pin
    lassign [worst_of $pins fast min] hold hold_pin
    set changed "changed endpoints setup [slack_text $setup $setup_pin SS], hold [slack_text $hold $hold_pin FF]; "
  }
  puts [format "ECO slack %s: %sslice setup %.1f ps at SS, hold %.1f ps at FF" $stage $changed \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}

# Every cell as it is in the base, to prove at the end that none was added,
# removed, moved or resized
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set base_cells [cell_snapshot]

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

# The root of a clock net: the clock gate or port that it comes from,
# through the tree's buffers and inverters
proc clock_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [$net getName]
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [plain [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ---------------------------------------------------------------------------
# Spares of the base layout. A spare is free while every input that the
# change would take is on a tie-low net and, for a gate, its output is open
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source ne "" && [string match TIELO* [[[$source getInst] getMaster] getName]]}]
}

set spare_gates {}
set spare_flops {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    if {[on_tie [$inst findITerm D]]} {
      dict set spare_flops $name [list $inst [clock_root [[$inst findITerm CLK] getNet]]]
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" || [$iterm isInputSignal] && ![on_tie $iterm]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spare_gates [function $master] $inst
  }
}
puts "ECO: $spare_count spare cells in the base, [dict size $spare_flops] free spare flops, free spare gates:\
  [join [lmap {kind cells} $spare_gates {format "%s %d" $kind [llength $cells]}] {, }]"

# ---------------------------------------------------------------------------
# The change at gate level, from the base netlist. A source is a net of the
# base {net NET}, the output of a new register {flop NAME}, of a copied or
# new gate {gate NAME}, or a port {port NAME}
set substitute {}
set flops {}
set gates {}
set gate_order {}

# Each discard register copies its depth-test partner: its output stands for
# the partner's wherever the copied logic reads that
dict for {old new} $change_copies {
  set partner [find_inst $old]
  dict set substitute [[$partner findITerm QN] getNet] [list flop $new]
  dict set flops $new [dict create partner $partner position [centre $partner]]
}

# The discard bit of the broadcast port stands for its depth-test bit
dict for {old new} $change_ports {
  dict set substitute [[$block findBTerm $old] getNet] [list port $new]
}

# Every gate whose fan-in reaches a depth-test register or port bit is
# copied, reading the copies of its inputs; gates that do not reach them are
# shared
set depends_on {}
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

proc copy_net {net} {
  if {[dict exists $::substitute $net]} {
    return [dict get $::substitute $net]
  }
  if {![depends $net]} {
    return [list net $net]
  }
  set gate [[driver $net] getInst]
  set name [plain [$gate getName]]
  set outputs 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    error "ECO: $name has $outputs outputs; a copied gate must have one"
  }
  dict set ::substitute $net [list gate $name]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
    }
  }
  set master [[$gate getMaster] getName]
  dict set ::gates $name [dict create function [function $master] master $master near [centre $gate] \
    inputs $inputs loads {} copies $name]
  lappend ::gate_order $name
  return [list gate $name]
}

dict for {new entry} $flops {
  set partner [dict get $entry partner]
  dict set flops $new d [copy_net [[$partner findITerm D] getNet]]
}
set copied [llength $gate_order]

# Gate the depth-test flag of the update stage with the discard flag at every
# functional load: the loads read the flag's complement, so they now read
# that complement or the discard flag
lassign $change_gated gated gate
set flag [find_inst $gated]
set flag_output [[$flag findITerm QN] getNet]
set flag_loads {}
foreach iterm [$flag_output getITerms] {
  if {[$iterm isInputSignal] && ![scan_reach $iterm]} {
    lappend flag_loads $iterm
  }
}
if {![llength $flag_loads]} {
  error "ECO: $gated has no functional load"
}

# The registers that the flag's functional loads reach: the changed
# endpoints of the gated flag, whose slack is reported before and after
proc reached_registers {iterms} {
  set pins {}
  set seen {}
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend pins "[plain [$inst getName]]/D"
      }
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return [lsort -unique $pins]
}
set gated_pins [reached_registers $flag_loads]
set new_registers {}
puts "ECO: the flag's functional loads reach [llength $gated_pins] registers"

# Open incremental global routing, so that the nets touched below are routed
# again, and read the base's slack
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
estimate_parasitics -placement
report_slack_stage base
set near [centre [[lindex $flag_loads 0] getInst]]
dict set gates discard_inverter [dict create function INV master "" near $near \
  inputs [list A [list flop $gate]] loads {} copies "the discard flag's complement"]
dict set gates discard_or [dict create function OR2 master "" near $near \
  inputs [list A [list net $flag_output] B [list gate discard_inverter]] loads {} copies "the gated flag"]
lappend gate_order discard_inverter discard_or
puts "ECO: the change has [dict size $flops] registers, $copied copied gates and 2 gates of the gated flag:\
  [join [lmap kind [lsort -unique [lmap name $gate_order {dict get $gates $name function}]] {
    format "%d %s" [llength [lsearch -all [lmap name $gate_order {dict get $gates $name function}] $kind]] $kind
  }] {, }]"

# Loads of each new gate, among the new gates and registers
proc add_load {name load} {
  set loads [dict get $::gates $name loads]
  if {$load ni $loads} {
    dict set ::gates $name loads [concat $loads [list $load]]
  }
}
dict for {new entry} $flops {
  set source [dict get $entry d]
  if {[lindex $source 0] eq "gate"} {
    add_load [lindex $source 1] [list flop $new]
  }
}
foreach name $gate_order {
  foreach {pin source} [dict get $gates $name inputs] {
    if {[lindex $source 0] eq "gate"} {
      add_load [lindex $source 1] [list gate $name]
    }
  }
}
dict set gates discard_or loads [lmap iterm $flag_loads {list pin $iterm}]

# ---------------------------------------------------------------------------
# The map. Each new register takes a free spare flop whose clock comes from
# its partner's clock gate or port. The flops reserved for the change
# (spare_rsv_*), which the base puts beside the partners, go first; other
# spare flops on that clock only where they are too few. Among the
# candidates, the registers of one clock take the flops with the least
# distance to their partners in all
set taken {}
set failures {}
set by_root {}
dict for {new entry} $flops {
  set partner [dict get $entry partner]
  dict lappend by_root [clock_root [[$partner findITerm CLK] getNet]] $new
}

# Least total distance of an assignment of registers to candidates: a search
# over the candidates, which are few
proc assign {news candidates cost_of} {
  if {![llength $news]} {
    return [list 0.0 {}]
  }
  set rest [lassign $news first]
  set best [list 1e18 {}]
  foreach candidate $candidates {
    lassign [assign $rest [lsearch -all -inline -not -exact $candidates $candidate] $cost_of] cost chosen
    set cost [expr {$cost + [dict get $cost_of $first $candidate]}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [concat [list $candidate] $chosen]]
    }
  }
  return $best
}

# Spare flops by their distance to the nearest of the partners
proc by_nearest {names news cost_of} {
  set pairs [lmap name $names {
    list $name [tcl::mathfunc::min {*}[lmap new $news {dict get $cost_of $new $name}]]
  }]
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

dict for {root news} $by_root {
  set reserved {}
  set others {}
  dict for {name spare} $spare_flops {
    if {[lindex $spare 1] eq $root} {
      if {[string match spare_rsv_* $name]} {
        lappend reserved $name
      } else {
        lappend others $name
      }
    }
  }
  # The reserved flops, and the other flops on the clock nearest the
  # partners where the reserved are too few; at most eight candidates
  set cost_of {}
  foreach new $news {
    set here [centre [dict get $flops $new partner]]
    foreach name [concat $reserved $others] {
      dict set cost_of $new $name [distance [centre [lindex [dict get $spare_flops $name] 0]] $here]
    }
  }
  set candidates [lrange [by_nearest $reserved $news $cost_of] 0 7]
  foreach name [by_nearest $others $news $cost_of] {
    if {[llength $candidates] >= [llength $news]} {
      break
    }
    lappend candidates $name
  }
  set short [expr {[llength $news] - [llength $candidates]}]
  if {$short > 0} {
    foreach new [lrange $news end-[expr {$short - 1}] end] {
      lappend failures "no free spare flop on the clock of [plain [[dict get $flops $new partner] getName]] (root $root) for $new"
    }
    set news [lrange $news 0 end-$short]
  }
  lassign [assign $news $candidates $cost_of] total chosen
  foreach new $news best $chosen {
    set partner [dict get $flops $new partner]
    set inst [lindex [dict get $spare_flops $best] 0]
    dict set taken $best 1
    dict set flops $new spare $inst
    dict set flops $new position [centre $inst]
    puts [format "ECO map: register %-36s -> %-20s %-20s %5.1f um from %s; clock %s (root %s), the partner's %s (root %s)" \
      $new $best [[$inst getMaster] getName] [dict get $cost_of $new $best] [plain [$partner getName]] \
      [[[$inst findITerm CLK] getNet] getName] [lindex [dict get $spare_flops $best] 1] \
      [[[$partner findITerm CLK] getNet] getName] $root]
  }
}

# Where a source is: the cells on a net of the base, the spare that a new
# register or gate has taken (else the gate that it copies), or a port's pin
set places_of_net {}
proc places {source} {
  lassign $source kind name
  switch $kind {
    net {
      if {![dict exists $::places_of_net $name]} {
        set points [lmap iterm [$name getITerms] {centre [$iterm getInst]}]
        foreach bterm [$name getBTerms] {
          lappend points [bterm_place $bterm]
        }
        dict set ::places_of_net $name $points
      }
      return [dict get $::places_of_net $name]
    }
    flop {
      return [list [dict get $::flops $name position]]
    }
    gate {
      return [list [dict get $::gates $name near]]
    }
    port {
      return [list [bterm_place [$::block findBTerm $name]]]
    }
    pin {
      return [list [centre [$name getInst]]]
    }
  }
}

proc bterm_place {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc nearest {point points} {
  set best 1e9
  foreach other $points {
    set best [expr {min($best, [distance $point $other])}]
  }
  return $best
}

# Each gate, once all of its loads have their places, takes the free spare of
# its function that adds the least wire: the sum over its nets of the
# distance to the nearest other cell of the net, its loads for its output
set mapped {}
set left $gate_order
while {[llength $left]} {
  set ready ""
  foreach name $left {
    set all 1
    foreach load [dict get $gates $name loads] {
      if {[lindex $load 0] eq "gate" && ![dict exists $mapped [lindex $load 1]]} {
        set all 0
      }
    }
    if {$all} {
      set ready $name
      break
    }
  }
  if {$ready eq ""} {
    error "ECO: the new gates form a loop: [join $left {, }]"
  }
  set left [lsearch -all -inline -not -exact $left $ready]
  set entry [dict get $gates $ready]
  set function [dict get $entry function]
  set nets [list [concat {*}[lmap load [dict get $entry loads] {places $load}]]]
  set sources {}
  foreach {pin source} [dict get $entry inputs] {
    if {$source ni $sources} {
      lappend sources $source
      lappend nets [places $source]
    }
  }
  set best ""
  set best_cost 1e9
  set candidates [expr {[dict exists $spare_gates $function] ? [dict get $spare_gates $function] : {}}]
  foreach inst $candidates {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set here [centre $inst]
    set cost 0.0
    foreach points $nets {
      set cost [expr {$cost + [nearest $here $points]}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set mapped $ready 1
  if {$best eq ""} {
    lappend failures "no free spare $function for $ready"
    continue
  }
  dict set taken [$best getName] 1
  set here [centre $best]
  dict set gates $ready spare $best
  dict set gates $ready near $here
  puts [format "ECO map: gate %-22s %-6s -> %-22s %-20s %5.1f um to its loads, %5.1f um from the gate it copies, %5.1f um of wire" \
    $ready $function [plain [$best getName]] [[$best getMaster] getName] [nearest $here [lindex $nets 0]] \
    [distance $here [dict get $entry near]] $best_cost]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ECO map: $failure"
  }
  if {!$dry_run} {
    error "ECO: the change does not map onto the free spares ([llength $failures] short)"
  }
}
if {$dry_run} {
  puts "ECO: dry run, nothing changed"
  exit
}

# ---------------------------------------------------------------------------
# Rewire the taken spares. Tie-low nets are dont_touch; each is freed while
# an input leaves it, and stays dont_touch for the spares that remain
set touched_nets {}
set net_count 0
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc new_net {} {
  incr ::net_count
  set net [odb::dbNet_create $::block "stepping_b_net_$::net_count"]
  touch $net
  return $net
}

proc take_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  touch $tie
  set keep [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch $keep
  $iterm connect $net
  touch $net
}

# Output nets first: a taken flop keeps its QN net, which already leads to
# the next scan input; each taken gate gets a new net
dict for {new entry} $flops {
  set inst [dict get $entry spare]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "ECO: spare flop [plain [$inst getName]] has no output net"
  }
  dict set flops $new net $output
  touch $output
  lappend new_registers $inst
}
foreach name $gate_order {
  set inst [dict get $gates $name spare]
  $inst setDoNotTouch 0
  set output [new_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $output
    }
  }
  dict set gates $name net $output
}

proc resolve {source} {
  lassign $source kind name
  switch $kind {
    net {
      return $name
    }
    flop {
      return [dict get $::flops $name net]
    }
    gate {
      return [dict get $::gates $name net]
    }
    port {
      set bterm [$::block findBTerm $name]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
      }
      return $net
    }
  }
}

foreach name $gate_order {
  set inst [dict get $gates $name spare]
  foreach {pin source} [dict get $gates $name inputs] {
    take_input $inst $pin [resolve $source]
  }
}
dict for {new entry} $flops {
  take_input [dict get $entry spare] D [resolve [dict get $entry d]]
}

# The functional loads of the update stage's flag move to the gated flag
set gated_net [dict get $gates discard_or net]
touch $flag_output
foreach iterm $flag_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $gated_net
}
puts "ECO: $gated gated at [llength $flag_loads] loads ([join [lmap iterm $flag_loads {plain [[$iterm getInst] getName]}] {, }])"

# The clock of every taken flop, read again from the rewired database
foreach inst $new_registers {
  set new [lindex [dict keys [dict filter $flops script {key value} {expr {[dict get $value spare] eq $inst}}]] 0]
  set partner [dict get $flops $new partner]
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  set partner_root [clock_root [[$partner findITerm CLK] getNet]]
  if {$root ne $partner_root} {
    error "ECO: [plain [$inst getName]] is clocked from $root, its partner [plain [$partner getName]] from $partner_root"
  }
  puts "ECO clock: [plain [$inst getName]] ($new) on leaf [$leaf getName] from $root, as [plain [$partner getName]]"
}

# Scan joins: each taken flop's scan input, and the scan inputs that its
# output reaches, as the chains had them in the base
set scan_joins {}
foreach inst $new_registers {
  lappend scan_joins "[plain [$inst getName]]/SI"
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [scan_reach $iterm]} {
      lappend scan_joins {*}[scan_pins $iterm]
    }
  }
}

# ---------------------------------------------------------------------------
# Route the touched nets again: their old wires go, and the incremental global
# route gives them new guides
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $taken] spares taken, no cell added, [dict size $touched_nets] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack_stage "global route"

# Save the rewired change, then route it in detail. Antenna violations are
# cured with metal alone: the router's cure by repeaters and repair_antennas'
# diodes would add cells
write_db $::env(ECO_PLACED_ODB)
set route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas -verbose 1]
detailed_route {*}$route_args
set antennas [check_antennas]
puts "ECO: $antennas nets with antenna violations after the route"

# No cell added, removed, moved or resized since the base
set cells [cell_snapshot]
set changed {}
dict for {name entry} $base_cells {
  if {![dict exists $cells $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells $name] ne $entry} {
    lappend changed "$name from {$entry} to {[dict get $cells $name]}"
  }
}
dict for {name entry} $cells {
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  error "ECO: [llength $changed] cells differ from the base: [join [lrange $changed 0 9] {; }]"
}
puts "ECO: all [dict size $cells] cells of the base, fill among them, in place with their names and masters"

# Report on the extracted routes, in the functional mode and then at the
# scan joins in the shift mode
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack_stage "detailed route"
set changed_pins [concat [lmap inst $new_registers {format "%s/D" [plain [$inst getName]]}] $gated_pins]
report_checks -corner slow -path_delay max -to [get_pins $changed_pins] -group_path_count 12 -endpoint_path_count 1 \
  -format full -digits 1 > $::env(ECO_DIR)/changed_setup_ss.rpt
report_checks -corner fast -path_delay min -to [get_pins $changed_pins] -group_path_count 12 -endpoint_path_count 1 \
  -format full -digits 1 > $::env(ECO_DIR)/changed_hold_ff.rpt
foreach inst $new_registers {
  set pin "[plain [$inst getName]]/D"
  set setup [pin_slack $pin slow max]
  set hold [pin_slack $pin fast min]
  puts [format "ECO slack register %-20s setup %s, hold %s" [plain [$inst getName]] \
    [expr {$setup < 1e9 ? [format "%.1f ps at SS" $setup] : "unconstrained"}] \
    [expr {$hold < 1e9 ? [format "%.1f ps at FF" $hold] : "unconstrained"}]]
}
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
lassign [worst_of $scan_joins slow max] setup setup_pin
lassign [worst_of $scan_joins fast min] hold hold_pin
puts [format "ECO slack shift mode: at the %d scan inputs of and after the taken flops setup %s, hold %s; slice hold %.1f ps at FF" \
  [llength $scan_joins] [slack_text $setup $setup_pin SS] [slack_text $hold $hold_pin FF] [worst_slack -min -scene fast]]
puts [format "ECO: done in %d s" [expr {[clock seconds] - $start}]]
write_db $::env(ECO_ODB)
