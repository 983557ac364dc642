# Reset synchronizers beside their ports

# The reset ports are asynchronous: each is bounded to one core period from
# the port to the first stage of its synchronizer, and that bound counts from
# the mean clock arrival at the registers, which the slices' insertion delay
# makes late at the top. Fix each first stage on the row nearest its port pin,
# so that the bound is spent on the flop and not on a wire across the spine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach name $::env(SYNC_PORTS) {
  set port [$block findBTerm $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set placed 0
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || ![string match *stage1* [$inst getName]]} {
      continue
    }
    # Take the row nearest the pin, and the site nearest it in that row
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

    # Keep two sites clear of the fixed cells of the row, such as its taps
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
        break
      }
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "Reset synchronizers: %s fixed at %.3f %.3f um beside port %s" [$inst getName] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double([$row_box yMin]) / [$block getDbUnitsPerMicron]}] $name]
    incr placed
  }
  if {!$placed} {
    error "Reset synchronizers: no first stage behind port $name"
  }
}
