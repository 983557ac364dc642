# Floorplan and scan check of a placed level

# Holds a placed database (FLOORPLAN_ODB) to the floorplan and scan targets of
# the specification; FLOORPLAN_LEVEL is slice or top. Every check prints one
# line, PASS or FAIL, and a failed check ends the run with exit code 1.
#
# Settings (environment):
#   FLOORPLAN_ODB          the database
#   FLOORPLAN_LEVEL        slice or top
#   MAX_ROUTING_LAYER      the flow's setting of the level
#   TOP_LAYER              the specification's top routing layer (M6 slice, M7 top)
#   UTIL_TARGET            utilization target in percent (slice: 52)
#   UTIL_BELOW, UTIL_ABOVE tolerance in points below and above the target
#   PIN_LAYERS             layers of the slice's signal pins (M3 M5)
#   SCAN_CHAIN_LIMIT       most flops on a chain (497)
#   SCAN_CHAIN_COUNT       chains of the level (slice: 16)
#   CHANNEL_LIMIT          widest channel between slices at the top, in um (12)
#   SPARE_CHECK            1: check the spare cells (below); else none are checked
#   SPARE_DENSE_AREAS      areas that must have dense groups (port fifo walker zstate)
#   SPARE_RESERVED         reserved flops in triples: clock, root (a clock gate
#                          instance pattern or a port), count
#   SPARE_PIN_BAND         depth in um of the band along each pin edge that
#                          holds no spare
#   FLOORPLAN_EDIT         optional: a script run on the database before the
#                          checks (the faulty inputs under tests/cases)
#   REVISION_TIES          top: pattern of the revision field's tie cells
#   REVISION_BITS          top: bits of the revision field (16)
#   REVISION_PAIR_SPACING  top: most distance in um between the centres of a
#                          bit's two tie cells
#   PIN_TABLE              top: the pin table (flow/tbu/pins.csv) that every
#                          signal pin must match in layer and shape
source [file join [file dirname [info script]] .. flow tbu pin_table.tcl]
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(FLOORPLAN_LEVEL)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Return the side of a box that the box's pins are nearest: W, E, S or N
proc pin_side {box pins_box} {
  set x [expr {([$pins_box xMin] + [$pins_box xMax]) / 2.0}]
  set y [expr {([$pins_box yMin] + [$pins_box yMax]) / 2.0}]
  set gaps [list \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  set side W
  set nearest [dict get $gaps W]
  dict for {name gap} $gaps {
    if {$gap < $nearest} {
      set side $name
      set nearest $gap
    }
  }
  return $side
}

# Return the box around the signal pins of a placed macro
proc macro_pins_box {inst} {
  set transform [$inst getTransform]
  set xs {}
  set ys {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend xs [$rect xMin] [$rect xMax]
        lappend ys [$rect yMin] [$rect yMax]
      }
    }
  }
  set rect [odb::Rect]
  $rect init [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  return $rect
}

# Return the edge of the die that a port's pin lies on, and its layers
proc port_place {port} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  set layers {}
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} {
        lappend edges S
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges N
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges W
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges E
      } else {
        lappend edges inside
      }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  puts "Floorplan check: database edited by $::env(FLOORPLAN_EDIT)"
  source $::env(FLOORPLAN_EDIT)
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Floorplan check of %s (%s): die %.2f x %.2f um" [$block getName] $level [um [$die dx]] [um [$die dy]]]

# Routing layers: the flow's setting is the specification's top layer, and no
# signal pin or wire lies above it
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $::env(TOP_LAYER)}] \
  "routing layers: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer $::env(TOP_LAYER)"
set above {}
foreach port [$block getBTerms] {
  foreach layer [lindex [port_place $port] 1] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level && [$port getSigType] ni {POWER GROUND}} {
      lappend above "[$port getName] on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {
      expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]} }]] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
      lappend above "[$net getName] on $layer_name"
    }
  }
}
verdict [expr {[llength $above] == 0}] "routing layers: [llength $above] signal pins or wires above $::env(TOP_LAYER)"
foreach text [lrange $above 0 9] {
  puts "  $text"
}

if {$level eq "slice"} {
  # Utilization: cells, taps and macros over the core, within the tolerance
  # of the target at this stage
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  set low [expr {$::env(UTIL_TARGET) - $::env(UTIL_BELOW)}]
  set high [expr {$::env(UTIL_TARGET) + $::env(UTIL_ABOVE)}]
  verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization: %.1f%% of the core, target %s%% with %s%% to %s%% allowed here" $utilization $::env(UTIL_TARGET) $low $high]

  # Macros: along the north edge of the core, each pair's pins facing the
  # logic between them
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [[$inst getMaster] getName] $inst
    }
  }
  dict for {master insts} $macros {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    verdict [expr {[llength $insts] == 2}] "macros: [llength $insts] of $master, a pair expected"
    foreach inst $insts wanted {E W} {
      set box [$inst getBBox]
      set gap [expr {[$core yMax] - [$box yMax]}]
      verdict [expr {$gap >= 0 && $gap < $row_height}] \
        [format "macros: %s (%s) %.3f um below the north edge of the core" [$inst getName] [$inst getOrient] [um $gap]]
      set side [pin_side $box [macro_pins_box $inst]]
      verdict [expr {$side eq $wanted}] "macros: [$inst getName] ([$inst getOrient]) has its pins on its $side side, facing its pair ($wanted)"
    }
  }

  # Signal pins: all on the south edge, on the pin layers
  set misplaced {}
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [port_place $port] edges layers
    set other_layers {}
    foreach layer $layers {
      if {$layer ni $::env(PIN_LAYERS)} {
        lappend other_layers $layer
      }
    }
    if {$edges ne "S" || [llength $other_layers]} {
      lappend misplaced "[$port getName] on edge $edges, layers $layers"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "pins: [llength $misplaced] of $count signal pins off the south edge or off $::env(PIN_LAYERS)"
  foreach text [lrange $misplaced 0 9] {
    puts "  $text"
  }
}

if {$level eq "top"} {
  # Channels: the gaps between neighbouring slices of each row
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set widest 0.0
  dict for {y insts} $rows {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
      set widest [expr {max($widest, [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]])}]
    }
  }
  verdict [expr {$widest <= $::env(CHANNEL_LIMIT)}] \
    [format "channels: widest %.2f um between slices of %d rows, %s um allowed" $widest [dict size $rows] $::env(CHANNEL_LIMIT)]

  # Ports: primitive, clock, resets and test west, AXI and replay east, APB north
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    if {[regexp {^(m_axi_|replay)} $name]} {
      set wanted E
    } elseif {[regexp {^(apb_|pclk$|presetn$)} $name]} {
      set wanted N
    } else {
      set wanted W
    }
    set edges [lindex [port_place $port] 0]
    if {$edges ne $wanted} {
      lappend wrong "$name on $edges, $wanted wanted"
    }
  }
  verdict [expr {[llength $wrong] == 0}] "ports: [llength $wrong] ports off their edge"
  foreach text [lrange $wrong 0 9] {
    puts "  $text"
  }

  # Pins fixed: every signal pin on its layer with its shape as the pin table
  # gives them (release 1.2's pins), every signal port in the table and every
  # row a signal port; a table that cannot be read fails
  set table_path [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]
  if {$table_path eq ""} {
    verdict 0 "pins: no pin table given (PIN_TABLE)"
  } elseif {[catch {read_pin_table $table_path} table]} {
    verdict 0 "pins: the pin table cannot be read: $table"
  } else {
    set away {}
    set unlisted {}
    set count 0
    foreach port [$block getBTerms] {
      if {[$port getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set name [$port getName]
      if {![dict exists $table $name]} {
        lappend unlisted $name
        continue
      }
      set row [dict get $table $name]
      set shapes {}
      foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set wanted [list [dict get $row layer] {*}[pin_table_box $row $dbu]]
      if {$shapes ne [list $wanted]} {
        set found [lmap shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          format "%s (%.3f %.3f) (%.3f %.3f)" $layer [um $x0] [um $y0] [um $x1] [um $y1]
        }]
        lassign $wanted layer x0 y0 x1 y1
        lappend away [format "%s at %s, the table's %s (%.3f %.3f) (%.3f %.3f)" $name \
          [expr {[llength $found] ? [join $found {, }] : "no shape"}] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
      }
    }
    set ports [lmap port [$block getBTerms] { expr {[$port getSigType] in {POWER GROUND} ? [continue] : [$port getName]} }]
    set unknown [lmap name [dict keys $table] { expr {$name in $ports ? [continue] : $name} }]
    verdict [expr {[llength $away] + [llength $unlisted] + [llength $unknown] == 0}] \
      "pins: [llength $away] of $count signal pins away from their position in $table_path,\
 [llength $unlisted] ports without a row, [llength $unknown] rows that name no signal port"
    foreach text [lrange $away 0 9] {
      puts "  $text"
    }
    foreach name [lrange $unlisted 0 9] {
      puts "  $name has no row"
    }
    foreach name [lrange $unknown 0 9] {
      puts "  row $name names no signal port"
    }
  }
}

# Scan chains: trace each chain from its scan input port through the SI pins
# to its scan output port; every scan flop on one chain, none over the limit

# Follow a net through buffers and inverters, which repair puts on ports and
# hold paths (the clock inverters CKINV among them, which timing-driven
# placement's repair has put on a data path), to the next scan flop of a
# chain or to a scan output port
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
        return [list $inst ""]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list "" [$bterm getName]]
      }
    }
  }
  return {"" ""}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains 0
set longest 0
set broken {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [chain_step $net] next end
    if {$next eq ""} {
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      lappend broken "chain $index loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index of $length flops ends at '$end'"
  }
  if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    lappend broken "chain $index has $length flops"
  }
}
set off_chain 0
dict for {name on} $scan_flops {
  if {!$on} {
    incr off_chain
  }
}
verdict [expr {$chains == $::env(SCAN_CHAIN_COUNT)}] "scan: $chains chains stitched, $::env(SCAN_CHAIN_COUNT) wanted"
verdict [expr {$longest <= $::env(SCAN_CHAIN_LIMIT) && [llength $broken] == 0}] \
  "scan: longest chain $longest flops, at most $::env(SCAN_CHAIN_LIMIT), each from scan_in\[k\] to scan_out\[k\] inside the [$block getName]"
foreach text [lrange $broken 0 9] {
  puts "  $text"
}
verdict [expr {$off_chain == 0}] "scan: $off_chain of [dict size $scan_flops] scan flops on no chain"

# Spare cells (flow/common/spare_cells.tcl): groups and their kinds, the
# reserved flops on each named clock, every gate dont_touch with its inputs
# tied and its output open, every flop free, on a clock and on a chain, and
# every spare fixed, clear of the pin band
if {[info exists ::env(SPARE_CHECK)] && $::env(SPARE_CHECK)} {
  # Follow a net back through buffers and inverters (the tree's, repair's)
  # to its source: {port NAME}, {MASTER NAME} for the cell that drives it, or
  # {nothing ""}
  proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
          return [list port [[lindex $ports 0] getName]]
        }
        return {nothing ""}
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return [list $master [string map {\\ {}} [$driver getName]]]
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      set net [[lindex $inputs 0] getNet]
    }
    return {nothing ""}
  }

  # The source of the net on a pin, as above
  proc pin_source {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return {nothing ""}
    }
    return [net_source $net]
  }

  set spare_gates {}
  set spare_flops {}
  set spare_ties {}
  set group_kinds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g\d+|[a-z]+\d+|rsv_[a-z]+)_([a-z0-9]+)(_\d+)?$} $name -> group kind]} {
      continue
    }
    if {$kind eq "tielo"} {
      dict set spare_ties $group $inst
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend spare_flops [list $inst $group]
      dict lappend group_kinds $group flop
    } else {
      lappend spare_gates [list $inst $group]
      dict lappend group_kinds $group $kind
    }
  }
  set grid_groups {}
  set dense_groups {}
  foreach group [dict keys $group_kinds] {
    if {[regexp {^g\d+$} $group]} {
      lappend grid_groups $group
    } elseif {[regexp {^[a-z]+\d+$} $group]} {
      lappend dense_groups $group
    }
  }
  set dense_groups [lsort $dense_groups]
  set kinds {}
  foreach {group list} $group_kinds {
    foreach kind $list {
      dict incr kinds $kind
    }
  }
  puts "Spare cells: [llength $grid_groups] grid groups, [llength $dense_groups] dense groups ([join $dense_groups { }]),\
 [llength $spare_gates] gates, [llength $spare_flops] flops; by kind: [join [lmap {k v} [lsort -stride 2 $kinds] { list $k $v }] {, }]"

  # Groups: some grid groups, each with the general mix and one or two flops;
  # dense groups in every area
  set thin {}
  foreach group $grid_groups {
    set list [dict get $group_kinds $group]
    set missing {}
    foreach need {nand2 nor2 {and2 or2} {aoi21 oai21} {ao21 ao32 oa22} inv buf} {
      set found 0
      foreach kind $need {
        if {$kind in $list} {
          set found 1
        }
      }
      if {!$found} {
        lappend missing [join $need /]
      }
    }
    set flops [llength [lsearch -all $list flop]]
    if {$flops < 1 || $flops > 2} {
      lappend missing "1 or 2 flops ($flops)"
    }
    if {[llength $missing]} {
      lappend thin "$group lacks [join $missing {, }]"
    }
  }
  verdict [expr {[llength $grid_groups] > 0 && [llength $thin] == 0}] \
    "spares: [llength $grid_groups] grid groups, [llength $thin] without NAND2, NOR2, AND2/OR2, AOI21/OAI21, AO21/AO32/OA22, INV, BUF and 1 or 2 flops"
  foreach text [lrange $thin 0 9] {
    puts "  $text"
  }
  set bare {}
  foreach area $::env(SPARE_DENSE_AREAS) {
    if {[llength [lsearch -all -regexp $dense_groups "^${area}\\d+\$"]] == 0} {
      lappend bare $area
    }
  }
  set areas [llength $::env(SPARE_DENSE_AREAS)]
  verdict [expr {[llength $bare] == 0}] \
    "spares: dense groups in [expr {$areas - [llength $bare]}] of $areas areas ($::env(SPARE_DENSE_AREAS))[expr {[llength $bare] ? ", none in [join $bare { }]" : ""}]"

  # Reserved flops: the number on each named clock, each flop traced to its root
  foreach {clock root count} $::env(SPARE_RESERVED) {
    set on 0
    set off {}
    foreach entry $spare_flops {
      lassign $entry inst group
      if {$group ne "rsv_$clock"} {
        continue
      }
      lassign [pin_source $inst CLK] kind source
      if {($kind eq "port" || [string match ICG* $kind]) && [string match $root $source]} {
        incr on
      } else {
        lappend off "[$inst getName] clocked from $kind $source"
      }
    }
    verdict [expr {$on == $count && [llength $off] == 0}] "spares: $on reserved flops on clock $clock (from $root), $count wanted"
    foreach text $off {
      puts "  $text"
    }
  }

  # Gates: dont_touch, every input on the group's tie net, the output open;
  # the tie cell and net dont_touch
  set faults {}
  dict for {group tie} $spare_ties {
    set net "NULL"
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
      lappend faults "[$tie getName] does not drive spare_${group}_tie"
    } elseif {![$net isDoNotTouch] || ![$tie isDoNotTouch]} {
      lappend faults "[$tie getName] or its net is not dont_touch"
    }
  }
  foreach entry $spare_gates {
    lassign $entry inst group
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie")} {
        lappend faults "[$inst getName]/$pin is not on spare_${group}_tie"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend faults "[$inst getName]/$pin drives [$net getName]"
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] "spares: [llength $spare_gates] gates and [dict size $spare_ties] tie cells, [llength $faults] not dont_touch, not tied or with an output in use"
  foreach text [lrange $faults 0 9] {
    puts "  $text"
  }

  # Flops: free for the tree builder, D tied, SE from scan_en, CLK from a
  # clock (a clock gate or the clk port), and on a chain
  set faults {}
  foreach entry $spare_flops {
    lassign $entry inst group
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
      lappend faults "$name is dont_touch"
    }
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || [$d getName] ne "spare_${group}_tie"} {
      lappend faults "$name/D is not on spare_${group}_tie"
    }
    if {[pin_source $inst SE] ne {port scan_en}} {
      lappend faults "$name/SE is not on scan_en"
    }
    lassign [pin_source $inst CLK] kind source
    if {!($kind eq "port" && $source eq "clk") && ![string match ICG* $kind]} {
      lappend faults "$name/CLK comes from $kind $source, not the clk port or a clock gate"
    }
    if {![dict exists $scan_flops $name] || ![dict get $scan_flops $name]} {
      lappend faults "$name is on no scan chain"
    }
  }
  verdict [expr {[llength $faults] == 0}] "spares: [llength $spare_flops] flops, [llength $faults] faults of dont_touch, D, SE, clock or chain"
  foreach text [lrange $faults 0 9] {
    puts "  $text"
  }

  # Places: fixed, and clear of the pin band along every edge with pins
  set edges {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      foreach edge [lindex [port_place $port] 0] {
        if {$edge in {N S E W}} {
          dict set edges $edge 1
        }
      }
    }
  }
  set depth [expr {round($::env(SPARE_PIN_BAND) * $dbu)}]
  set misplaced {}
  foreach entry [concat $spare_gates $spare_flops [lmap {group tie} $spare_ties { list $tie $group }]] {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend misplaced "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach edge [dict keys $edges] {
      set inside [switch $edge {
        S { expr {[$box yMin] < [$die yMin] + $depth} }
        N { expr {[$box yMax] > [$die yMax] - $depth} }
        W { expr {[$box xMin] < [$die xMin] + $depth} }
        E { expr {[$box xMax] > [$die xMax] - $depth} }
      }]
      if {$inside} {
        lappend misplaced "[$inst getName] in the pin band of edge $edge"
      }
    }
  }
  verdict [expr {[llength $misplaced] == 0}] \
    "spares: [llength $misplaced] spares not fixed or within $::env(SPARE_PIN_BAND) um of a pin edge ([join [dict keys $edges] { }])"
  foreach text [lrange $misplaced 0 9] {
    puts "  $text"
  }
}

# Revision field (top): the tie pairs of ID's revision field, found by the
# level's REVISION_TIES pattern. Each of the REVISION_BITS bits has one
# tie-high and one tie-low cell, exactly one of them read, both cells and
# their nets dont_touch, both fixed, their centres at most
# REVISION_PAIR_SPACING um apart (review C3)
proc check_revision_ties {pattern bits spacing_limit} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] || ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    if {![regexp {g_bit\[(\d+)\]} $name -> bit]} {
      set bit "?"
    }
    dict lappend pairs $bit $inst
  }
  set faults {}
  set widest 0.0
  set complete 0
  foreach bit [lsort -dictionary [dict keys $pairs]] {
    set cells [dict get $pairs $bit]
    set kinds [lsort [lmap inst $cells { string range [[$inst getMaster] getName] 0 4 }]]
    if {$kinds ne {TIEHI TIELO}} {
      lappend faults "bit $bit has [join $kinds { and }], one TIEHI and one TIELO wanted"
      continue
    }
    set read 0
    foreach inst $cells {
      set name [string map {\\ {}} [$inst getName]]
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "$name has no net"
          continue
        }
        if {![$net isDoNotTouch]} {
          lappend faults "[$net getName] is not dont_touch"
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr read
            break
          }
        }
      }
    }
    if {$read != 1} {
      lappend faults "bit $bit has $read of its two cells read, one wanted"
    }
    lassign $cells a b
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set spacing [expr {hypot(([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0, \
      ([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0) / [$block getDbUnitsPerMicron]}]
    set widest [expr {max($widest, $spacing)}]
    if {$spacing > $spacing_limit} {
      lappend faults [format "bit %s: its cells are %.2f um apart" $bit $spacing]
    } else {
      incr complete
    }
  }
  verdict [expr {[dict size $pairs] == $bits && [llength $faults] == 0}] \
    [format "revision field: %d tie pairs of %d bits, %d within %s um (widest %.2f um); %d faults of kind, read, dont_touch or place" \
      $complete $bits $complete $spacing_limit $widest [llength $faults]]
  foreach text [lrange $faults 0 9] {
    puts "  $text"
  }
}

# Spare cells of the top: each within the spine band, which the rows of
# slices bound (between the north row's lowest edge and the south row's
# highest, and between the westernmost slice's west edge and the
# easternmost's east edge): none in a channel between slices or in the
# die-edge margin (review C4)
proc check_top_spares_in_spine {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set south [lmap inst $slices { expr {[[$inst getBBox] yMax] <= $centre ? [[$inst getBBox] yMax] : [continue]} }]
  set north [lmap inst $slices { expr {[[$inst getBBox] yMin] >= $centre ? [[$inst getBBox] yMin] : [continue]} }]
  if {![llength $south] || ![llength $north]} {
    verdict 0 "spares: no spine band, slices in [llength $south] south and [llength $north] north positions"
    return
  }
  set x0 [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] xMax }]]
  set y0 [tcl::mathfunc::max {*}$south]
  set y1 [tcl::mathfunc::min {*}$north]
  set count 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set where "the die-edge margin"
      } else {
        set where "a channel or a row of slices"
      }
      lappend outside [format "%s at (%.2f, %.2f) um, in %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] $where]
    }
  }
  verdict [expr {$count > 0 && [llength $outside] == 0}] \
    [format "spares: %d of %d spare cells outside the spine band x %.2f to %.2f um, y %.2f to %.2f um" \
      [llength $outside] $count [um $x0] [um $x1] [um $y0] [um $y1]]
  foreach text [lrange $outside 0 9] {
    puts "  $text"
  }
}

if {$level eq "top"} {
  check_revision_ties $::env(REVISION_TIES) $::env(REVISION_BITS) $::env(REVISION_PAIR_SPACING)
  if {[info exists ::env(SPARE_CHECK)] && $::env(SPARE_CHECK)} {
    check_top_spares_in_spine
  }
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
