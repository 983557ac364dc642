# Checks of a placed block for CI

# Reads CHECK_ODB with the slow-corner libraries (CHECK_LIB_FILES) and the
# functional constraints (CHECK_SDC), and fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro placement or a supply
# pin on no net. Each check prints one line, PASS or FAIL.
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Read the constraints as before the tree, catching what OpenSTA warns of: a
# name that is not found, or an exception whose list came out empty
set ::clock_tree_built 0
set sdc_log [file join $::env(CHECK_DIR) sdc_read.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
set unmatched {}
set channel [open $sdc_log]
foreach line [split [read $channel] "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend unmatched $line
  }
}
close $channel
verdict [expr {[llength $unmatched] == 0}] "constraints: [llength $unmatched] names or exceptions of $::env(CHECK_SDC) match nothing"
foreach line [lrange $unmatched 0 9] {
  puts "  $line"
}

# Count the endpoints that no constraint times
set setup_log [file join $::env(CHECK_DIR) check_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
sta::redirect_file_end
set channel [open $setup_log]
set setup_text [read $channel]
close $channel
set counts {}
foreach {kind pattern} {
  unconstrained {There are (\d+) unconstrained endpoints}
  unclocked {There are (\d+) register/latch pins with no clock}
  no_input_delay {There are (\d+) input ports missing set_input_delay}
  no_output_delay {There are (\d+) output ports missing set_output_delay}
} {
  set count 0
  regexp $pattern $setup_text -> count
  dict set counts $kind $count
}
verdict [expr {[dict get $counts unconstrained] == 0}] "timing: [dict get $counts unconstrained] unconstrained endpoints"
verdict [expr {[dict get $counts unclocked] == 0}] "timing: [dict get $counts unclocked] register clock pins without a clock"
verdict [expr {[dict get $counts no_input_delay] + [dict get $counts no_output_delay] == 0}] \
  "timing: [dict get $counts no_input_delay] inputs and [dict get $counts no_output_delay] outputs without a delay"
if {[dict get $counts unconstrained] || [dict get $counts unclocked]} {
  puts "  see $setup_log"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $illegal] == 0}] "macros: [llength $macros] placed, [llength $illegal] faults"
foreach text $illegal {
  puts "  $text"
}

# Supplies: every supply pin of every instance on a net of its kind
set floating {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] "supplies: [llength $floating] of $checked supply pins on no net of their kind"
foreach text [lrange $floating 0 9] {
  puts "  $text"
}

# The grid of each supply net joined in metal; cells are not on their rows
# before detailed placement, so the grid is checked as at the floorplan
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set grid_log [file join $::env(CHECK_DIR) grid_[$net getName].log]
    sta::redirect_file_begin $grid_log
    set ok [expr {![catch {check_power_grid -net [$net getName] -floorplanning}]}]
    sta::redirect_file_end
    verdict $ok "supplies: grid of [$net getName] joined (see $grid_log)"
  }
}

if {$failures} {
  puts "CI checks: $failures failed"
  exit 1
}
puts "CI checks: all passed"
