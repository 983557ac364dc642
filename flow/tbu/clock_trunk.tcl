# Top clock trunk

# From clk a balanced trunk runs along the middle of the spine to a tap at
# each slice column: a tree of buffers whose branches split at the centre of
# the columns below them, with repeaters on long branches. Each tap drives,
# through each slice's branch gate, one branch to that slice's clock pin, and
# a delay chain for the spine registers of its column, whose tree the tree
# builder makes below the chain. The chains are evened out after the tree (clock_balance.tcl), so that the spine
# registers are clocked with the slices' registers, the slices' insertion
# delay after their pins.
source flow/common/cts_pre.tcl

# The flow sources this hook inside a procedure: name what the procedures share
global dbu column_xs spine_y taps trunk_insts trunk_nets trunk_cell branch_cell chain_cell chain_length

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells and limits of the trunk
set ::trunk_cell $::env(CLOCK_TRUNK_CELL)
set ::branch_cell $::env(CLOCK_BRANCH_CELL)
set ::chain_cell $::env(CLOCK_CHAIN_CELL)
set ::chain_length $::env(CLOCK_CHAIN_LENGTH)
set repeater_distance $::env(CLOCK_REPEATER_DISTANCE)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Make a trunk buffer at x y (microns) driven by a net; returns its output net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $output
  global_connect
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output
  return $output
}

# Drive a point from a net with repeaters at most the repeater distance apart
proc trunk_wire {name net x0 y0 x1 y1 master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $::env(CLOCK_REPEATER_DISTANCE))))}]
  for {set k 1} {$k < $pieces} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $k / $pieces}]
    set net [trunk_buffer "${name}_r$k" $::trunk_cell $x $y $net]
  }
  return [trunk_buffer $name $master $x1 $y1 $net]
}

# Slices and their clock pins, in columns by the pins' x
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set columns {}
set spine_bottom [um [[$block getDieArea] yMin]]
set spine_top [um [[$block getDieArea] yMax]]
set centre [expr {($spine_bottom + $spine_top) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
  dict lappend columns $x $iterm
  set slice [$inst getBBox]
  if {[um [$slice yMax]] <= $centre} {
    set spine_bottom [expr {max($spine_bottom, [um [$slice yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [um [$slice yMin]])}]
  }
}
set column_xs [lsort -integer [dict keys $columns]]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
puts [format "Clock trunk: %d columns, spine %.2f to %.2f um" [llength $column_xs] $spine_bottom $spine_top]

# Return the column nearest to x (dbu)
proc column_of {x} {
  set best 0
  set index 0
  foreach column $::column_xs {
    if {abs($column - $x) < abs([lindex $::column_xs $best] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}

# The slices' branch gates: a gate whose output drives a slice's clock pin
# (rtl/top/slice_gates.sv), fixed at the foot of that slice's branch
# (place_slice_gates.tcl); each goes between its column's tap and the branch
set slice_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      dict set slice_gates "[[$load getInst] getName]/[[$load getMTerm] getName]" $inst
    }
  }
}
foreach column_pins [dict values $columns] {
  foreach pin $column_pins {
    if {![dict exists $slice_gates "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]} {
      error "Clock trunk: no branch gate drives [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts "Clock trunk: [dict size $slice_gates] slice branch gates"

# Sort the other sinks of clk by column; clock gates by the columns of
# their registers, each column but the gate's largest getting a copy of the
# gate beside its registers
set leaf_sinks {}
set gated_nets {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [lsearch -exact [dict values $slice_gates] $inst] >= 0} {
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend leaf_sinks [column_of $x] $iterm
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {$load ne [$inst findITerm GCLK]} {
      lassign [[$load getInst] getLocation] x y
      dict lappend loads [column_of $x] $load
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {column list} $loads { list $column [llength $list] }]]
  set own [lindex $ranked 0 0]
  foreach entry $ranked {
    set column [lindex $entry 0]
    set xs 0.0
    set ys 0.0
    foreach load [dict get $loads $column] {
      lassign [[$load getInst] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength [dict get $loads $column]]
    if {$column == $own} {
      set gate $inst
      lappend gated_nets [$gated getName]
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_c$column"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy [odb::dbNet_create $block "[$gated getName]_c$column"]
      [$gate findITerm GCLK] connect $copy
      foreach load [dict get $loads $column] {
        $load disconnect
        $load connect $copy
      }
      lappend gated_nets [$copy getName]
    }
    $gate setLocation [expr {round($xs / $count)}] [expr {round($ys / $count)}]
    $gate setPlacementStatus PLACED
    dict lappend leaf_sinks $column [$gate findITerm CLK]
    puts "Clock trunk: gate [$gate getName] takes $count registers of column $column"
  }
}
global_connect

# Take every sink off clk, which keeps the port and the trunk's root
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# Build the trunk: repeaters from the port to the root at the centre of the
# columns, then a branch to the centre of each half of the columns below
set ::trunk_insts {}
set ::trunk_nets [list $clk_net]
set port_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set port_x [expr {max([um [$port_box xMin]], [um [[$block getCoreArea] xMin]])}]
proc column_centre {indexes} {
  set xs [lmap index $indexes { lindex $::column_xs $index }]
  return [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
}
set all [lsearch -all [lrepeat [llength $column_xs] x] x]
set root_x [column_centre $all]
set port_net [trunk_buffer clk_trunk_port $::trunk_cell $port_x $spine_y $clk_net]
set root [trunk_wire clk_trunk_root $port_net $port_x $spine_y $root_x $spine_y $::trunk_cell]

# Split the columns in halves down to single columns; each gets a tap
proc branch {name net x indexes} {
  if {[llength $indexes] == 1} {
    dict set ::taps [lindex $indexes 0] [list $net $x]
    return
  }
  set half [expr {[llength $indexes] / 2}]
  foreach part [list [lrange $indexes 0 $half-1] [lrange $indexes $half end]] side {w e} {
    set part_x [column_centre $part]
    set part_net [trunk_wire ${name}_$side $net $x $::spine_y $part_x $::spine_y $::trunk_cell]
    branch ${name}_$side $part_net $part_x $part
  }
}
set ::taps {}
branch clk_trunk $root $root_x $all

# At each tap: each slice's branch gate, and the delay chain of the column's
# spine registers. The gate stays where it was fixed, at the foot of the
# branch; its output drives the branch buffer beside it, one row farther from
# the middle line, which drives the branch to the slice's clock pin. The
# gate's output net joins the trunk's nets
set leaf_nets {}
dict for {column tap} $::taps {
  lassign $tap net x
  foreach pin [dict get $columns [lindex $column_xs $column]] {
    set box [$pin getBBox]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set row [expr {$pin_y > $spine_y ? "north" : "south"}]
    set gate [dict get $slice_gates "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    [$gate findITerm CLK] connect $net
    set gated [[$gate findITerm GCLK] getNet]
    $pin disconnect
    lappend ::trunk_insts $gate
    lappend ::trunk_nets $gated
    lassign [$gate getLocation] gate_x gate_y
    set y [expr {[um $gate_y] + ($row eq "north" ? 1.0 : -1.0)}]
    set slice_net [trunk_buffer "clk_slice_${column}_$row" $::branch_cell $x $y $gated]
    $pin connect $slice_net
    puts "Clock trunk: column $column $row slice [[$pin getInst] getName] behind gate [$gate getName]"
  }
  set chain $net
  for {set k 1} {$k <= $::chain_length} {incr k} {
    set chain [trunk_buffer "clk_chain_${column}_$k" $::chain_cell [expr {$x + 0.6 * $k}] $spine_y $chain]
  }
  $chain rename "clk_leaf_$column"
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  foreach sink [dict get $leaf_sinks $column] {
    $sink connect $chain
  }
  lappend leaf_nets [$chain getName]
  puts "Clock trunk: column $column tap at [format %.2f $x] um, [llength [dict get $leaf_sinks $column]] sinks on clk_leaf_$column"
}
global_connect

# Keep the trunk as built, on the upper layers with double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [$net getName]]
}
set_dont_touch [lmap inst $::trunk_insts { $inst getName }]
set_dont_touch [lmap net $::trunk_nets { $net getName }]
puts "Clock trunk: [llength $::trunk_insts] buffers, [llength $::trunk_nets] nets"

# Build the trees behind the clock gates first, so that the trees below the
# chains, built next by the flow, balance the gates with their trees' delay
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set apb_net [[$block findBTerm pclk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets [$apb_net getName]}"
puts "Clock trunk: tree builder arguments $::env(CTS_ARGS)"
