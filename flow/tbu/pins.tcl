# Top pin placement
#
# Every signal pin of the top is placed and fixed where release 1.2 put it,
# from the pin table PIN_TABLE (flow/tbu/pins.csv, read by
# flow/tbu/pin_table.tcl), which flow/tbu/write_pin_table.py wrote once from
# release 1.2's top. The pin placer that follows this hook then moves none,
# and the top's abstract keeps release 1.2's pins from one layout to the next.
#
# The table's plan: pins within the spine band on the west and east edges
# (y 129.70 to 187.68 um), so that they reach the spine without crossing a
# slice: the primitive port, clock, resets and test pins on the west edge, the
# AXI and replay ports on the east edge. The APB pins lie on the north edge
# over the central channel (x 334.66 to 342.56 um), down which they reach the
# APB registers under it. Horizontal pins are on M4 and M6, vertical ones on
# M5 and M7.
#
# The hook fails on a signal port of the design that has no row, on a row
# that names no signal port, and on a pin whose shape does not come out as
# its row's shape on its row's edge of the die.
source [file join [file dirname [info script]] pin_table.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [read_pin_table $::env(PIN_TABLE)]

# The design's signal ports against the table's rows
set ports [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    dict set ports [$port getName] $port
  }
}
set unlisted [lsort [lmap name [dict keys $ports] { expr {[dict exists $table $name] ? [continue] : $name} }]]
set unknown [lsort [lmap name [dict keys $table] { expr {[dict exists $ports $name] ? [continue] : $name} }]]
if {[llength $unlisted] || [llength $unknown]} {
  set faults {}
  if {[llength $unlisted]} {
    lappend faults "[llength $unlisted] signal ports without a row ([join [lrange $unlisted 0 9] { }])"
  }
  if {[llength $unknown]} {
    lappend faults "[llength $unknown] rows that name no signal port ([join [lrange $unknown 0 9] { }])"
  }
  error "Top pins: [join $faults {, }] in $::env(PIN_TABLE)"
}

# Place and fix each pin: its row's shape on its row's layer. The shape is
# made in the database, as place_pin would make it, since place_pin centres a
# shape on its location and so cannot give the 69 nm pins of M6 and M7 that
# the pin placer drew in release 1.2
set tech [ord::get_db_tech]
dict for {name row} $table {
  set port [dict get $ports $name]
  set layer [$tech findLayer [dict get $row layer]]
  if {$layer eq "NULL"} {
    error "Top pins: $name is on layer [dict get $row layer], which the technology lacks"
  }
  foreach bpin [$port getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer {*}[pin_table_box $row $dbu]
  $bpin setPlacementStatus FIRM
}

# Each pin as its row gives it: one shape, on the row's layer, with the row's
# box, touching the row's edge of the die
set wrong {}
set counts [dict create W 0 E 0 S 0 N 0]
dict for {name row} $table {
  set boxes {}
  foreach bpin [[dict get $ports $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wanted [list [dict get $row layer] {*}[pin_table_box $row $dbu]]
  lassign $wanted - xlo ylo xhi yhi
  set on_edge [switch [dict get $row edge] {
    W { expr {$xlo == [$die xMin]} }
    E { expr {$xhi == [$die xMax]} }
    S { expr {$ylo == [$die yMin]} }
    N { expr {$yhi == [$die yMax]} }
  }]
  if {$boxes ne [list $wanted] || !$on_edge} {
    lappend wrong "$name has [expr {[llength $boxes] ? $boxes : {no shape}}], the table $wanted on edge [dict get $row edge]"
  }
  dict incr counts [dict get $row edge]
}
if {[llength $wrong]} {
  error "Top pins: [llength $wrong] pins not placed as $::env(PIN_TABLE) gives them: [join [lrange $wrong 0 9] {; }]"
}
puts "Top pins: [dict size $table] fixed from $::env(PIN_TABLE), [dict get $counts W] west,\
 [dict get $counts E] east, [dict get $counts N] north"
