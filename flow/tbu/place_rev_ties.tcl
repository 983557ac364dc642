# Tie pairs of the revision field beside the read logic
#
# Each bit of ID's revision field has a tie-high and a tie-low cell
# (rtl/top/rev_ties.sv), its read wired to one of them and the other output
# open; both cells and their nets are dont_touch from the floorplan on
# (flow/common/floorplan_pre.tcl). A later stepping changes a bit by moving
# the wire of the read-multiplexer gate that the bit drives from one cell of
# the pair to the other, in metal alone. So after the first global placement
# each pair is fixed side by side on the free sites nearest that gate, the
# used cell nearer, one site apart, with a site kept free on either side of
# the pair for pin access; the second global placement then places the logic
# round them. The cells are found by query: the level's REVISION_TIES
# pattern, tie masters, and the bit index in the name (g_bit[i]).
#
# The flow sources this hook inside a procedure, before other hooks: its
# state lives in a namespace of its own.
namespace eval ::rev_ties {
  variable block
  variable dbu
  variable taken

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }

  # The span that holds x to x + width in the row at row_y, or {} if none does
  proc holder {row_y x width} {
    variable taken
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return $span
        }
      }
    }
    return {}
  }

  # The free site nearest x in a row for a width, searched to the west and to
  # the east, jumping over the spans that hold the row; {} if none
  proc nearest_free {row x width} {
    set site [$row getSpacing]
    set box [$row getBBox]
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    if {$right < $left} {
      return {}
    }
    set start [expr {min(max($x, $left), $right)}]
    set start [expr {$left + (($start - $left) / $site) * $site}]
    set found {}
    foreach direction {-1 1} {
      set candidate $start
      while {$candidate >= $left && $candidate <= $right} {
        set span [holder [$box yMin] $candidate $width]
        if {$span eq ""} {
          lappend found $candidate
          break
        }
        if {$direction < 0} {
          set next [expr {[lindex $span 0] - $width}]
          set candidate [expr {$left + int(floor(double($next - $left) / $site)) * $site}]
        } else {
          set next [lindex $span 1]
          set candidate [expr {$left + int(ceil(double($next - $left) / $site)) * $site}]
        }
      }
    }
    if {![llength $found]} {
      return {}
    }
    return [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $start] $found] 0]
  }

  # The loads of a cell's output net
  proc loads {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found $load
        }
      }
    }
    return $found
  }

  proc place {pattern bits} {
    variable block
    variable dbu
    variable taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set row_bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]

    # The pairs by bit: the used cell (its output read) and the open one
    set pairs {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![string match $pattern $name] || ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![regexp {g_bit\[(\d+)\]} $name -> bit]} {
        error "Revision ties: no bit index in $name"
      }
      dict set pairs $bit [expr {[llength [loads $inst]] ? "used" : "open"}] $inst
    }
    if {[dict size $pairs] != $bits} {
      error "Revision ties: [dict size $pairs] bits found by $pattern, $bits wanted"
    }

    # Spans of each row (by its bottom edge) that fixed cells, macros and
    # their halos hold
    set taken {}
    lassign [expr {[info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : {0 0}}] halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
      }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {[[$inst getMaster] isBlock]} {
        set x0 [expr {$x0 - $halo_x}]
        set x1 [expr {$x1 + $halo_x}]
        set y0 [expr {$y0 - $halo_y}]
        set y1 [expr {$y1 + $halo_y}]
      }
      set first [expr {int(floor(double($y0 - $row_bottom) / $row_height))}]
      set last [expr {int(ceil(double($y1 - $row_bottom) / $row_height)) - 1}]
      for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken [expr {$row_bottom + $index * $row_height}] [list $x0 $x1]
      }
    }

    set farthest 0.0
    set widest 0.0
    foreach bit [lsort -integer [dict keys $pairs]] {
      set pair [dict get $pairs $bit]
      if {![dict exists $pair used] || ![dict exists $pair open]} {
        error "Revision ties: bit $bit has [dict keys $pair], one used and one open cell wanted"
      }
      set used [dict get $pair used]
      set open [dict get $pair open]
      # The gates that the used cell drives (one, with one or more of its
      # pins), and their middle
      set gates [lsort -unique [lmap load [loads $used] { $load getInst }]]
      if {[llength $gates] == 0} {
        error "Revision ties: bit $bit's used cell [$used getName] drives nothing"
      }
      set gate_x 0
      set gate_y 0
      foreach gate $gates {
        set gate_box [$gate getBBox]
        incr gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
        incr gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
      }
      set gate_x [expr {$gate_x / [llength $gates]}]
      set gate_y [expr {$gate_y / [llength $gates]}]
      set gate [lindex $gates 0]

      # Both cells side by side, one site apart, with a site free beyond each
      # end; the used cell on the side of the gate
      set best {}
      foreach row $rows {
        set site [$row getSpacing]
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $gate_y) > 20 * $row_height} {
          continue
        }
        set width [expr {[[$used getMaster] getWidth] + [[$open getMaster] getWidth] + 3 * $site}]
        set x [nearest_free $row [expr {$gate_x - $width / 2}] $width]
        if {$x eq ""} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $gate_x) + abs($row_y - $gate_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x $width $site]
        }
      }
      if {$best eq ""} {
        error "Revision ties: no free sites within 20 rows of [$gate getName] for bit $bit"
      }
      lassign $best cost row x width site
      set box [$row getBBox]
      set first [expr {$x + $site}]
      if {$first + [[$used getMaster] getWidth] / 2 <= $gate_x} {
        # Gate to the east: the open cell west, the used cell east
        set order [list $open $used]
      } else {
        set order [list $used $open]
      }
      set cursor $first
      foreach inst $order {
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$box yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [[$inst getMaster] getWidth] + $site}]
      }
      dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
      set used_box [$used getBBox]
      set open_box [$open getBBox]
      set spacing [expr {abs(([$used_box xMin] + [$used_box xMax]) / 2 - ([$open_box xMin] + [$open_box xMax]) / 2)}]
      set reach [expr {abs(([$used_box xMin] + [$used_box xMax]) / 2 - $gate_x) + abs(([$used_box yMin] + [$used_box yMax]) / 2 - $gate_y)}]
      set farthest [expr {max($farthest, [um $reach])}]
      set widest [expr {max($widest, [um $spacing])}]
      puts [format "Revision ties: bit %d, %s (used) and %s (open) at %.3f %.3f um, %.2f um apart, %.2f um from %s" \
        $bit [[$used getMaster] getName] [[$open getMaster] getName] [um $first] [um [$box yMin]] [um $spacing] [um $reach] \
        [join [lmap gate $gates { $gate getName }] { and }]]
    }
    puts [format "Revision ties: %d pairs fixed, at most %.2f um apart and %.2f um from their gates" [dict size $pairs] $widest $farthest]
  }
}

::rev_ties::place $::env(REVISION_TIES) $::env(REVISION_BITS)
