# Reset synchronizers beside their ports

# The reset ports are asynchronous: each is bounded to one core period from
# the port to the first stage of its synchronizer and to the test-mode bypass
# gate beside it, and that bound counts from the mean clock arrival at the
# registers, which the slices' insertion delay makes late at the top. Fix each
# first stage on the row nearest its port pin, and every other cell that the
# raw port drives (the bypass gate) beside it, so that the bound is spent on
# the flop and the gate and not on a wire across the spine. The gate's output
# then crosses the spine on the synchronizer's side, which has the whole
# period from the last stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Fix a cell on the row nearest (x, y), at the free site nearest x, two sites
# clear of the fixed cells of that row, such as its taps and cells fixed before
proc place_syncs_fix {block rows site_width inst pin_x pin_y} {
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    set gap [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  set row_box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - $width)}]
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
  set found 0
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
      set found 1
      break
    }
  }
  if {!$found} {
    error "Reset synchronizers: no free site for [$inst getName] in the row nearest its port"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  return [list $x [$row_box yMin]]
}

foreach name $::env(SYNC_PORTS) {
  set port [$block findBTerm $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The first stage first, then the port's other loads beside it
  set stages {}
  set others {}
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match *stage1* [$inst getName]]} {
      lappend stages $inst
    } elseif {[lsearch -exact $others $inst] < 0} {
      lappend others $inst
    }
  }
  if {[llength $stages] == 0} {
    error "Reset synchronizers: no first stage behind port $name"
  }
  if {[llength $others] > 2} {
    error "Reset synchronizers: port $name drives [llength $others] cells besides its first stage; expected its bypass gate alone"
  }
  foreach inst [concat $stages $others] {
    lassign [place_syncs_fix $block $rows $site_width $inst $pin_x $pin_y] x y
    puts [format "Reset synchronizers: %s (%s) fixed at %.3f %.3f um beside port %s" [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  }
}
