# Slice branch gates and their enable registers at the branch points

# Each slice's clock pin is driven by its branch gate (rtl/top/slice_gates.sv),
# whose enable comes from a register clocked from a balanced leaf. The clock
# trunk (clock_trunk.tcl) has a tap at each slice column, at the x of the
# column's slice clock pins on the middle line of the spine, and a branch from
# the tap to each slice of the column. Fix each gate at the foot of its
# slice's branch, beside the tap on the slice's side of the middle line, and
# its enable register beside the gate, so that the register-to-gate wire,
# which sees the gate's early clock, is a few um long. This runs after the
# first global placement, before the spare cells and the scan stitching, so
# that the spares keep clear of them and the chains take them where they lie.
#
# Settings: SLICE_GATE_OFFSET (um from the middle line to the gate's row) and
# SLICE_GATE_REGISTER_GAP (um from the gate's west edge to the register's).
# Fix a cell on the row nearest y at the free site nearest x, two sites clear
# of the fixed cells of that row (as the reset synchronizers are fixed)
proc slice_gates_fix {block rows site_width inst want_x want_y} {
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    set gap [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $want_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  set row_box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($want_x, [$row_box xMin]), [$row_box xMax] - $width)}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set fixed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other getPlacementStatus] in {FIRM LOCKED FIXED COVER} && $other ne $inst
        && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
      lappend fixed [list [expr {[$other_box xMin] - 2 * $site_width}] [expr {[$other_box xMax] + 2 * $site_width}]]
    }
  }
  set start $x
  for {set step 0} {$step < 1000} {incr step} {
    set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      continue
    }
    set clear 1
    foreach span $fixed {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient [$best getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      return [list $x [$row_box yMin]]
    }
  }
  error "Slice gates: no free site for [$inst getName] near its branch point"
}

# Kept in a procedure: the flow sources every hook in one scope
proc place_slice_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set gate_offset [expr {round($::env(SLICE_GATE_OFFSET) * $dbu)}]
  set register_gap [expr {round($::env(SLICE_GATE_REGISTER_GAP) * $dbu)}]

  # The spine band between the rows of slices, from the slices' outlines
  set die [$block getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set slices {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend slices $inst
    set box [$inst getBBox]
    if {[$box yMax] <= $centre} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set middle [expr {($spine_bottom + $spine_top) / 2}]

  # Each slice's gate: the driver of its clock pin; its enable register: the
  # driver of the gate's enable
  set placed 0
  foreach slice $slices {
    set pin [$slice findITerm clk]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "Slice gates: the clock pin of [$slice getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    # The register may drive the enable through an inverter (a flop with QN alone)
    set between {}
    set enable [[[$gate findITerm ENA] getNet] getFirstOutput]
    while {$enable ne "NULL" && [regexp {^(INV|BUF)} [[[$enable getInst] getMaster] getName]] && [llength $between] < 2} {
      lappend between [$enable getInst]
      set enable [[[[$enable getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$enable eq "NULL" || ![regexp {^(SDF|DFF)} [[[$enable getInst] getMaster] getName]]} {
      error "Slice gates: the enable of [$gate getName] is not driven by a register"
    }
    set register [$enable getInst]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set side [expr {[[$slice getBBox] yMin] >= $centre ? 1 : -1}]
    set y [expr {$middle + $side * $gate_offset}]
    lassign [slice_gates_fix $block $rows $site_width $gate [expr {$x - [[$gate getMaster] getWidth]}] $y] gate_x gate_y
    lassign [slice_gates_fix $block $rows $site_width $register [expr {$gate_x - $register_gap}] $y] register_x register_y
    foreach cell $between {
      slice_gates_fix $block $rows $site_width $cell [expr {($gate_x + $register_x) / 2}] $y
    }
    puts [format "Slice gates: %s at %.3f %.3f um, enable register %s at %.3f %.3f um, for %s (clock pin at x %.3f um)" \
      [$gate getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
      [$register getName] [expr {double($register_x) / $dbu}] [expr {double($register_y) / $dbu}] \
      [$slice getName] [expr {double($x) / $dbu}]]
    incr placed
  }
  if {$placed != [llength $slices] || $placed == 0} {
    error "Slice gates: $placed gates placed for [llength $slices] slices"
  }
}
place_slice_gates
