# SLVT share of the cells
#
# Usage: tclsh scripts/measure_vt.tcl LIMIT REPORT LEF_FILES LEVEL DEF INSTANCES [LEVEL DEF INSTANCES ...]
lassign $argv limit report_file lef_files
set level_args [lrange $argv 3 end]

# Read each cell's class from the LEF files
set class [dict create]
foreach lef $lef_files {
  set in [open $lef]
  set macro ""
  while {[gets $in line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> value]} {
      dict set class $macro [string trim $value]
      set macro ""
    }
  }
  close $in
}

# Count the logic cells of one DEF by threshold. Fill, decap and taps
# (spacers and well taps in the LEF) and macros are left out.
proc count_level {def_file} {
  set counts [dict create SL 0 L 0 R 0 other 0 skipped 0]
  set in [open $def_file]
  set inside 0
  while {[gets $in line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
    if {![dict exists $::class $master]} {
      error "cell $master of $def_file is in no LEF file"
    }
    if {[dict get $::class $master] ni {CORE {CORE TIEHIGH} {CORE TIELOW}}} {
      dict incr counts skipped
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  close $in
  if {!$inside} {
    error "$def_file has no COMPONENTS section"
  }
  return $counts
}

proc total {counts} {
  expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other]}
}

# Count each level, then the whole unit with every instance of a level
set levels {}
set whole [dict create SL 0 L 0 R 0 other 0 skipped 0]
foreach {level def_file instances} $level_args {
  if {![file exists $def_file]} {
    puts "no DEF of $level: $def_file"
    puts "MEASURE vt missing $limit% FAIL"
    exit 1
  }
  puts "counting the cells of $level in $def_file"
  set counts [count_level $def_file]
  lappend levels $level $counts
  foreach key {SL L R other skipped} {
    dict incr whole $key [expr {$instances * [dict get $counts $key]}]
  }
}
lappend levels unit $whole

# Judge each level and the unit
set lines {}
set worst 0.0
set failed 0
foreach {level counts} $levels {
  set cells [total $counts]
  set share [expr {$cells == 0 ? 0.0 : 100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set worst [expr {max($worst, $share)}]
  lappend lines [format "%-10s %7d cells: SLVT %6d, LVT %6d, RVT %6d, other %d; %6d fill, decap and taps left out; SLVT %5.2f%% %s" \
    $level $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other] \
    [dict get $counts skipped] $share $verdict]
}

# Write the report and the summary
set summary [format "MEASURE vt %.2f%% %s%% %s" $worst $limit [expr {$failed ? "FAIL" : "PASS"}]]
set out [open $report_file w]
puts $out "SLVT share of the logic cells, limit $limit% at each level"
foreach {level def_file instances} $level_args {
  puts $out "$level: $def_file, $instances in the unit"
}
foreach line $lines {
  puts $out $line
  puts $line
}
puts $out $summary
close $out
puts $summary
exit $failed
