# Spare cells for later changes in metal alone
#
# Adds groups of spare gates and scan flops after the first global placement,
# before scan stitching, and fixes them in place, so that the second global
# placement and legalisation place the logic round them and the chains take
# the spare flops by location. Names and connections follow the spare-cell
# plan of the specification (doc/plan.rst, Spare cells):
#
#   spare_gK_<kind>_<n>        cells of grid group K
#   spare_<area>K_<kind>_<n>   cells of dense group K beside the registers of an area
#   spare_rsv_<clock>_<n>      flops reserved on a named clock, each beside a partner
#   spare_<group>_tielo        each group's tie-low cell, on net spare_<group>_tie
#
# Every input of a spare gate is on its group's tie-low net and its output on
# no net; gate, tie cell and tie net are dont_touch. A spare flop has D on the
# tie-low net, SE on the scan-enable net, CLK on the clock net (before the
# tree) of the registers beside it, and is left free for the tree builder.
#
# The level supplies its own parts (environment):
#   SPARE_GRID_TCL    sets the list spare::grid of group points {x y} in
#                     database units, derived by query (flow/LEVEL/spare_grid.tcl)
#   SPARE_DENSE_TCL   optional: dense groups and reserved flops, by calls of
#                     spare::dense and spare::reserved (flow/LEVEL/spare_dense.tcl)
#   SPARE_GRID_MIX    cells of a grid group: master and count, in pairs;
#                     the master "flop" is the scan flop of SPARE_FLOP_CELL
#   SPARE_FLOP_CELL   the scan flop without its threshold suffix (SDFHx1);
#                     each spare flop takes the threshold of its nearest register
#   SPARE_TIE_CELL    the tie-low cell (TIELOx1_ASAP7_75t_R)
#   SPARE_PIN_BAND    depth in um of the band along each pin edge of the die
#                     that holds no spare
#   SPARE_PIN_EDGES   the level's pin edges (N, S, E, W), used while its pins
#                     are not yet placed; placed pins give their own edges
#   SPARE_TRIAL       rounds of trial placement (0: none): find the registers
#                     where the second global placement puts them
#                     (spare_trial.tcl), rather than where the first did
#   SPARE_REPORT      optional: file for the list of groups and the summary
#   SPARE_CLOCK_PORT  optional: the core clock port; a grid group's flop then
#                     takes the clock of the nearest register clocked from a
#                     clock gate or from that port, never from another clock
#                     port (the top's APB registers on pclk)

namespace eval spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Group points of the grid, from the level's script
  variable grid {}
  # Rectangles that hold no spare: {x0 y0 x1 y1} in database units
  variable keepouts {}
  # Rows by index from the bottom of the core: a list of {x0 x1 orient site_width}
  variable rows
  variable row_bottom
  variable row_height
  # Occupied intervals of each row index, sites of spares and fixed cells
  variable occupied
  # Register positions where the second placement puts them (trial), by name
  variable predicted {}
  # Registers: list of {inst x y}
  variable registers {}
  variable core_registers {}
  # Every group made: {name kind x y cells clock}
  variable groups {}
  variable counts {}
  variable area 0.0
  variable report_lines {}
}

proc spare::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

proc spare::say {text} {
  variable report_lines
  puts $text
  lappend report_lines $text
}

# Names: the database keeps escapes before brackets, and synthesis ends a
# register's name with its cell kind ($_DFF_P_)
proc spare::rtl_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# Match a register name against a pattern in which only * is a wildcard
proc spare::name_matches {pattern name} {
  set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  return [string match $pattern [rtl_name $name]]
}

# The function of a master in lower case, without drive or threshold:
# NAND2x1_ASAP7_75t_R is nand2, SDFHx1 a flop
proc spare::kind {master_name} {
  if {[string match SDF* $master_name]} {
    return flop
  }
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_} $master_name -> function]} {
    error "Spare cells: no function in the name of $master_name"
  }
  return [string tolower $function]
}

# A register's position: where the trial placement put it, or where it is
proc spare::position {inst} {
  variable predicted
  set name [$inst getName]
  if {[dict exists $predicted $name]} {
    return [dict get $predicted $name]
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Rows, and the sites that fixed cells, macros with their halos, placement
# blockages and the keep-outs take
proc spare::init_sites {} {
  variable block
  variable rows
  variable row_bottom
  variable row_height
  variable occupied
  variable keepouts
  set rows {}
  set occupied {}
  set all [$block getRows]
  set row_height [[[lindex $all 0] getSite] getHeight]
  set row_bottom [tcl::mathfunc::min {*}[lmap row $all { lindex [$row getOrigin] 1 }]]
  foreach row $all {
    lassign [$row getOrigin] x y
    set index [expr {($y - $row_bottom) / $row_height}]
    set site_width [$row getSpacing]
    dict lappend rows $index [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient] $site_width]
  }

  # Macro halos: the instance's own, else the flow's MACRO_PLACE_HALO
  set halo_x 0
  set halo_y 0
  if {[info exists ::env(MACRO_PLACE_HALO)]} {
    lassign $::env(MACRO_PLACE_HALO) hx hy
    set halo_x [expr {round($hx * [spare::um_to_dbu 1])}]
    set halo_y [expr {round($hy * [spare::um_to_dbu 1])}]
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        occupy_rect [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]
      } else {
        occupy_rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
      }
    } else {
      occupy_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach rect $keepouts {
    occupy_rect {*}$rect
  }
}

proc spare::um_to_dbu {value} {
  variable dbu
  return [expr {round($value * $dbu)}]
}

# Mark the row sites under a rectangle as taken
proc spare::occupy_rect {x0 y0 x1 y1} {
  variable rows
  variable row_bottom
  variable row_height
  variable occupied
  set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
  set last [expr {($y1 - $row_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $rows $index]} {
      dict lappend occupied $index [list $x0 $x1]
    }
  }
}

# The free parts of a row index: intervals {a b} within its rows, clear of
# every occupied interval
proc spare::free_intervals {index} {
  variable rows
  variable occupied
  set taken {}
  if {[dict exists $occupied $index]} {
    set taken [lsort -integer -index 0 [dict get $occupied $index]]
  }
  set free {}
  foreach row [dict get $rows $index] {
    lassign $row start end
    set cursor $start
    foreach interval $taken {
      lassign $interval a b
      if {$b <= $cursor || $a >= $end} {
        continue
      }
      if {$a > $cursor} {
        lappend free [list $cursor $a $row]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $end} {
      lappend free [list $cursor $end $row]
    }
  }
  return $free
}

# The nearest free place for a cell of a width to a point: {index x orient
# site}, on the site grid of its row, within 40 um
proc spare::free_spot {width tx ty} {
  variable rows
  variable row_bottom
  variable row_height
  set limit [um_to_dbu 40]
  set centre [expr {int(floor(double($ty - $row_bottom) / $row_height))}]
  set best ""
  set best_cost inf
  for {set step 0} {$step * $row_height <= $limit} {incr step} {
    set dy [expr {max(0, ($step - 1)) * $row_height}]
    if {$dy > $best_cost} {
      break
    }
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {![dict exists $rows $index]} {
        continue
      }
      set yc [expr {$row_bottom + $index * $row_height + $row_height / 2}]
      foreach interval [free_intervals $index] {
        lassign $interval a b row
        lassign $row start end orient site
        # Site-aligned span of the interval
        set lo [expr {$start + int(ceil(double($a - $start) / $site)) * $site}]
        set hi [expr {$start + int(floor(double($b - $start) / $site)) * $site - $width}]
        if {$hi < $lo} {
          continue
        }
        set x [expr {$start + int(round(double($tx - $width / 2 - $start) / $site)) * $site}]
        set x [expr {min(max($x, $lo), $hi)}]
        set cost [expr {abs($x + $width / 2 - $tx) + abs($yc - $ty)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x $orient $site]
        }
      }
    }
  }
  if {$best eq ""} {
    error [format "Spare cells: no free site within 40 um of (%.2f, %.2f)" [um $tx] [um $ty]]
  }
  return $best
}

# Make a cell and fix it (FIRM, which DEF writes as FIXED) on the nearest
# free site to a point, in its row's orientation, keeping one site free on
# each side of it for pin access
proc spare::place_cell {name master_name tx ty} {
  variable block
  variable db
  variable row_bottom
  variable row_height
  variable occupied
  variable area
  variable counts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spare cells: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "Spare cells: $name exists already"
  }
  set width [$master getWidth]
  lassign [free_spot $width $tx $ty] index x orient site
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x [expr {$row_bottom + $index * $row_height}]
  $inst setPlacementStatus FIRM
  dict lappend occupied $index [list [expr {$x - $site}] [expr {$x + $width + $site}]]
  set area [expr {$area + [um $width] * [um [$master getHeight]]}]
  dict incr counts [kind $master_name]
  return $inst
}

# Registers of the level (spares aside), each at its position; those on the
# core clock (a clock gate's output, or SPARE_CLOCK_PORT where it is given) are
# the candidates of grid flops
proc spare::collect_registers {} {
  variable block
  variable registers
  variable core_registers
  set registers {}
  set core_registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set entry [list $inst {*}[position $inst]]
    lappend registers $entry
    if {![info exists ::env(SPARE_CLOCK_PORT)]} {
      lappend core_registers $entry
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set on_port [expr {[llength [$net getBTerms]] > 0}]
    if {!$on_port || [clock_root $net] eq $::env(SPARE_CLOCK_PORT)} {
      lappend core_registers $entry
    }
  }
  if {[llength $registers] == 0} {
    error "Spare cells: no registers found"
  }
  if {[llength $core_registers] == 0} {
    error "Spare cells: no register on the core clock"
  }
}

proc spare::nearest_register {x y {candidates ""}} {
  variable core_registers
  if {$candidates eq ""} {
    set candidates $core_registers
  }
  set best ""
  set best_distance inf
  foreach entry $candidates {
    lassign $entry inst rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

proc spare::registers_matching {patterns} {
  variable registers
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach entry $registers {
      if {[name_matches $pattern [[lindex $entry 0] getName]]} {
        lappend found $entry
        incr matched
      }
    }
    if {$matched == 0} {
      error "Spare cells: no register matches $pattern"
    }
  }
  return $found
}

# The tie-low cell and net of a group, both dont_touch once connected
proc spare::make_tie {group x y} {
  variable block
  set tie [place_cell spare_${group}_tielo $::env(SPARE_TIE_CELL) $x $y]
  set net [odb::dbNet_create $block spare_${group}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

# The scan flop with the threshold of a register
proc spare::flop_master {register} {
  if {![regexp {^[A-Z0-9]+x[0-9p]+f?(_.+)$} [[$register getMaster] getName] -> suffix]} {
    error "Spare cells: no threshold in [[$register getMaster] getName]"
  }
  return $::env(SPARE_FLOP_CELL)$suffix
}

# A spare flop: D tied low, SE and CLK as the register beside it has them
proc spare::connect_flop {flop tie_net register} {
  foreach pin {SE CLK} {
    set net [[$register findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "Spare cells: [$register getName] has no net on $pin"
    }
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm D] connect $tie_net
}

# Connect every input of a gate to the tie net
proc spare::tie_inputs {gate tie_net} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}

# One group: a tie cell at the point, then its cells nearest the point.
# Flops take the clock of the nearest of the given registers (the registers
# on the core clock if none are given).
proc spare::make_group {group kind x y mix {near ""}} {
  variable groups
  lassign [make_tie $group $x $y] tie tie_net
  set made {}
  set gates [list $tie]
  set numbers {}
  # Larger cells first, so that the group stays compact
  set entries {}
  foreach {master count} $mix {
    lappend entries [list $master $count]
  }
  set entries [lsort -decreasing -command spare::compare_width $entries]
  set register [nearest_register $x $y $near]
  set clock [[$register findITerm CLK] getNet]
  foreach entry $entries {
    lassign $entry master count
    if {$master eq "flop"} {
      set master [flop_master $register]
    }
    set cell_kind [kind $master]
    for {set k 0} {$k < $count} {incr k} {
      set n [expr {[dict exists $numbers $cell_kind] ? [dict get $numbers $cell_kind] : 0}]
      dict set numbers $cell_kind [expr {$n + 1}]
      set inst [place_cell spare_${group}_${cell_kind}_$n $master $x $y]
      if {$cell_kind eq "flop"} {
        connect_flop $inst $tie_net $register
      } else {
        tie_inputs $inst $tie_net
        lappend gates $inst
      }
      lappend made $inst
    }
  }
  lappend groups [list $group $kind $x $y [llength $made] [$clock getName]]
  return [list $gates $tie_net]
}

proc spare::compare_width {a b} {
  set wa [width_of [lindex $a 0]]
  set wb [width_of [lindex $b 0]]
  return [expr {$wa < $wb ? -1 : ($wa > $wb ? 1 : 0)}]
}

proc spare::width_of {master_name} {
  variable db
  if {$master_name eq "flop"} {
    return 1e9
  }
  return [[$db findMaster $master_name] getWidth]
}

# The mean position of registers {inst x y}
proc spare::centre {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry inst x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $entries])}] [expr {round($sum_y / [llength $entries])}]]
}

# Level interface: dense groups beside the registers that match the patterns,
# numbered within their area; with several groups the registers are split
# along the longer side of their spread, one part a group
proc spare::dense {area patterns mix {count 1}} {
  variable dense_numbers
  variable pending_dont_touch
  set found [registers_matching $patterns]
  if {[llength $found] < $count} {
    error "Spare cells: $count groups in area $area for [llength $found] registers"
  }
  set xs [lmap entry $found { lindex $entry 1 }]
  set ys [lmap entry $found { lindex $entry 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set found [lsort -integer -index $axis $found]
  set size [expr {double([llength $found]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $found [expr {int(round($k * $size))}] [expr {int(round(($k + 1) * $size)) - 1}]]
    lassign [centre $part] x y
    set number [expr {[dict exists $dense_numbers $area] ? [dict get $dense_numbers $area] : 0}]
    dict set dense_numbers $area [expr {$number + 1}]
    lappend pending_dont_touch {*}[make_group $area$number dense $x $y $mix $part]
  }
}

# Level interface: reserved flops on a named clock, one beside each partner
# register (a name that matches exactly one), on the partner's clock net,
# which must come from the named root: a clock gate instance or a port
proc spare::reserved {clock root partners} {
  variable groups
  variable pending_dont_touch
  set entries {}
  foreach partner $partners {
    set found [registers_matching [list $partner]]
    if {[llength $found] != 1} {
      error "Spare cells: $partner matches [llength $found] registers, one wanted"
    }
    lappend entries [lindex $found 0]
  }
  lassign [centre $entries] x y
  lassign [make_tie rsv_$clock $x $y] tie tie_net
  set n 0
  foreach entry $entries {
    lassign $entry register rx ry
    set net [[$register findITerm CLK] getNet]
    set source [clock_root $net]
    if {![string match $root $source]} {
      error "Spare cells: [rtl_name [$register getName]] is clocked from $source, not $root"
    }
    set flop [place_cell spare_rsv_${clock}_$n [flop_master $register] $rx $ry]
    connect_flop $flop $tie_net $register
    lappend groups [list rsv_${clock}_$n reserved $rx $ry 1 [$net getName]]
    incr n
  }
  lappend pending_dont_touch [list $tie] $tie_net
}

# Before the tree a clock net comes from a clock gate's output or a port
proc spare::clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rtl_name [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return "nothing"
}

# The pin band: along each edge of the die that holds signal pins, SPARE_PIN_BAND
# um deep. Placed pins give their edges; before pin placement the level's
# SPARE_PIN_EDGES do.
proc spare::pin_band {} {
  variable block
  variable keepouts
  set die [$block getDieArea]
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [$bpin getBBox]
      if {[$box yMin] <= [$die yMin]} {
        lappend edges S
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges N
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges W
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges E
      }
    }
  }
  if {[llength $edges]} {
    set edges [lsort -unique $edges]
    set source "placed pins"
  } else {
    set edges $::env(SPARE_PIN_EDGES)
    set source "SPARE_PIN_EDGES, pins not yet placed"
  }
  set depth [um_to_dbu $::env(SPARE_PIN_BAND)]
  foreach edge $edges {
    switch $edge {
      S { lappend keepouts [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
      N { lappend keepouts [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]] }
      W { lappend keepouts [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
      E { lappend keepouts [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]] }
      default { error "Spare cells: unknown pin edge $edge" }
    }
  }
  say "Spare cells: pin band $::env(SPARE_PIN_BAND) um along edges $edges ($source)"
}

# The free row parts inside a rectangle, clear of macros, halos, blockages
# and keep-outs (taps aside): a list of {x0 x1 y}
proc spare::free_row_parts {x0 y0 x1 y1} {
  variable rows
  variable row_bottom
  variable row_height
  variable block
  set parts {}
  set first [expr {max(0, int(ceil(double($y0 - $row_bottom) / $row_height)))}]
  set last [expr {int(floor(double($y1 - $row_bottom) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $rows $index]} {
      continue
    }
    foreach interval [free_intervals_coarse $index] {
      lassign $interval a b
      set a [expr {max($a, $x0)}]
      set b [expr {min($b, $x1)}]
      if {$b > $a} {
        lappend parts [list $a $b [expr {$row_bottom + $index * $row_height + $row_height / 2}]]
      }
    }
  }
  return $parts
}

# Free intervals of a row index with only the intervals longer than a tap
# counted as taken: macros, halos, blockages and keep-outs
proc spare::free_intervals_coarse {index} {
  variable coarse
  return [dict get $coarse $index]
}

proc spare::init_coarse {} {
  variable rows
  variable coarse
  variable occupied
  set coarse {}
  set saved $occupied
  # Drop the short intervals (taps, tie cells) for this view of the rows
  set long {}
  dict for {index intervals} $occupied {
    foreach interval $intervals {
      lassign $interval a b
      if {$b - $a > [um_to_dbu 2]} {
        dict lappend long $index $interval
      }
    }
  }
  set occupied $long
  foreach index [dict keys $rows] {
    dict set coarse $index [lmap interval [free_intervals $index] { lrange $interval 0 1 }]
  }
  set occupied $saved
}

# Place every group: reserved flops and dense groups first, so that they sit
# nearest their registers, then the grid from the level's derivation
proc spare::place_all {} {
  variable keepouts
  variable grid
  variable groups
  variable counts
  variable area
  variable dense_numbers
  variable pending_dont_touch
  variable report_lines
  set groups {}
  set counts {}
  set area 0.0
  set dense_numbers {}
  set pending_dont_touch {}
  set grid {}
  set keepouts {}
  pin_band
  init_sites
  init_coarse
  collect_registers
  if {[info exists ::env(SPARE_DENSE_TCL)] && $::env(SPARE_DENSE_TCL) ne ""} {
    source $::env(SPARE_DENSE_TCL)
  }
  source $::env(SPARE_GRID_TCL)
  if {[llength $grid] == 0} {
    error "Spare cells: the level's grid has no points"
  }
  set k 0
  foreach point $grid {
    lassign $point x y
    lappend pending_dont_touch {*}[make_group g$k grid $x $y $::env(SPARE_GRID_MIX)]
    incr k
  }

  # Supply pins, then dont_touch on every gate, tie cell and tie net (a
  # dont_touch cell can no longer be connected)
  global_connect
  foreach {gates tie_net} $pending_dont_touch {
    foreach gate $gates {
      $gate setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
  }
}

# Remove every spare cell and tie net, for another round
proc spare::remove_all {} {
  variable block
  set nets [lmap net [$block getNets] {
    if {![string match spare_*_tie [$net getName]]} continue
    set net
  }]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc spare::run {} {
  variable report_lines
  # Trial rounds: the first places the spares where a trial placement without
  # them puts the registers; each further round removes them and places them
  # again where a trial with them in place puts the registers
  set rounds 1
  set trial [expr {[info exists ::env(SPARE_TRIAL)] && $::env(SPARE_TRIAL) > 0}]
  if {$trial} {
    source [file join [file dirname [info script]] spare_trial.tcl]
    set rounds $::env(SPARE_TRIAL)
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set report_lines {}
    if {$trial} {
      spare::trial $round
    }
    if {$round > 1} {
      remove_all
    }
    place_all
  }
  summary
}

proc spare::summary {} {
  variable block
  variable groups
  variable counts
  variable area
  variable report_lines
  set kinds {}
  set areas {}
  set reserved {}
  foreach group $groups {
    lassign $group name kind
    dict incr kinds $kind
    if {$kind eq "dense"} {
      regexp {^([a-z]+)} $name -> area_name
      dict incr areas $area_name
    } elseif {$kind eq "reserved"} {
      regexp {^rsv_([a-z]+)_} $name -> clock
      dict incr reserved $clock
    }
  }
  set grid_count [expr {[dict exists $kinds grid] ? [dict get $kinds grid] : 0}]
  set dense_count [expr {[dict exists $kinds dense] ? [dict get $kinds dense] : 0}]
  set reserved_count [expr {[dict exists $kinds reserved] ? [dict get $kinds reserved] : 0}]
  set flops_by_clock {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]] && [kind [$master getName]] eq "flop"} {
      set net [[$inst findITerm CLK] getNet]
      dict incr flops_by_clock "[$net getName] ([clock_root $net])"
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  say "Spare cells: [expr {$grid_count + $dense_count}] groups (grid $grid_count; dense $dense_count:\
 [join [lmap {k v} $areas { list $k $v }] {, }]), $reserved_count reserved flops ([join [lmap {k v} $reserved { list $k $v }] {, }])"
  say "Spare cells: by kind: [join [lmap {k v} [lsort -stride 2 $counts] { list $k $v }] {, }]"
  dict for {clock count} [lsort -stride 2 $flops_by_clock] {
    say "Spare flops: $count on $clock"
  }
  say [format "Spare cells: %d cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells (taps aside), %.2f%% of the core" \
    [::tcl::mathop::+ {*}[dict values $counts]] $area [expr {100.0 * $area / $cell_area}] $cell_area [expr {100.0 * $area / $core_area}]]
  if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
    file mkdir [file dirname $::env(SPARE_REPORT)]
    set channel [open $::env(SPARE_REPORT) w]
    puts $channel "# group kind x_um y_um cells clock_net"
    foreach group $groups {
      lassign $group name kind x y cells clock
      puts $channel [format "%s %s %.2f %.2f %d %s" $name $kind [um $x] [um $y] $cells $clock]
    }
    foreach line $report_lines {
      puts $channel "# $line"
    }
    close $channel
  }
}

spare::run
