# Flat timing of the top with its slices
set mode $::env(MODE)
set margin $::env(SLACK_LIMIT)
set report_file $::env(REPORT)

# Read the cells at both corners; the SRAMs have one view for both
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner SS $lib
  read_liberty -corner FF $lib
}

# Link the top's netlist with the slice's netlist in each slice instance
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tbu
set slices [get_cells -filter "ref_name == tbu_slice" *]
puts "[llength $slices] slice instances: [join [lmap slice $slices {get_full_name $slice}] {, }]"

# Annotate the top's wires, then each slice's
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TOP_SPEF_$corner)
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $::env(SLICE_SPEF_$corner)
  }
}

# Every driver that has a load must carry its parasitics: count those that
# carry none, and fail where more than one in a hundred of them do (constant
# nets have no wires); one parasitics set a corner that each read replaced
# would leave all but the last instance bare. A driver with no load has no
# wire to annotate and is counted apart: the open outputs of the spare gates
# and tie cells, and the inputs that a level leaves unread. A listed driver
# that cannot be found fails the check.
proc unannotated_drivers {text} {
  set loaded 0
  set open 0
  set listing 0
  set found -1
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
      set listing 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $escaped]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      set object [get_ports -quiet $escaped]
    }
    if {$object eq ""} {
      error "the annotation report lists $name, which is neither a pin nor a port"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      incr loaded
    } else {
      incr open
    }
  }
  if {$found < 0 || $loaded + $open != $found} {
    error "the parasitic annotation report could not be read"
  }
  return [list $loaded $open]
}
set drivers_text ""
with_output_to_variable drivers_text { report_parasitic_annotation -report_unannotated }
if {[catch {unannotated_drivers $drivers_text} counts]} {
  puts $counts
  puts "MEASURE flat_$mode none $margin FAIL"
  exit 1
}
lassign $counts unannotated open
set all_drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "$unannotated of $all_drivers drivers with a load carry no parasitics ($open drivers without a load)"
if {$unannotated > $all_drivers / 100} {
  puts "too many drivers carry no parasitics: the timing would be that of bare wires"
  puts "MEASURE flat_$mode none $margin FAIL"
  exit 1
}

# The SDC counts port budgets from the mean clock arrival at the registers
# (at_mean_arrival, 'signoff help timing'). In the top's own reading each
# slice is a macro, so the mean and the register taken as its reference pin
# are the top's. Here the slices' registers are linked too: hold the clock
# out of the slices while the SDC is read, so that the ports count from the
# same registers and the same mean as in the top's reading, then let it in.
# A slice's clock inputs are those whose net inside the slice reaches a
# cell's clock pin.
set slice_names [lmap slice $slices {get_full_name $slice}]
set clock_entry {}
foreach slice $slices {
  set found 0
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set loads [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
    if {[lsearch [lmap load $loads {get_property $load is_clock}] 1] >= 0} {
      lappend clock_entry {*}$loads
      incr found
    }
  }
  if {$found == 0} {
    puts "no clock input found on [get_full_name $slice]"
    puts "MEASURE flat_$mode none $margin FAIL"
    exit 1
  }
}
puts "clock held out of the slices at [llength $clock_entry] pins while the constraints are read"
set_disable_timing $clock_entry

# Read the mode's constraints with the clock tree built, so that port
# delays count from the propagated clock arrival. A failing case's edit
# script runs after them, while the clock is still held out, so that
# at_mean_arrival gives it the top's reference too (doc/verification.rst,
# Flat timing).
set clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  puts "edit script $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}
set_propagated_clock [all_clocks]

# Find the reference pin and mean of each clock, from the top's registers alone
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [lmap pin [all_registers -clock $name -edge_triggered -clock_pins] {get_full_name $pin}]
  foreach register $registers {
    if {[lindex [split $register /] 0] in $slice_names} {
      puts "clock $name still reaches registers in the slices, such as $register"
      puts "MEASURE flat_$mode none $margin FAIL"
      exit 1
    }
  }
  set words [at_mean_arrival $name]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    puts "clock $name has no reference pin: its arrival could not be measured"
    puts "MEASURE flat_$mode none $margin FAIL"
    exit 1
  }
  set pin [get_full_name [lindex $words $index+1]]
  set means [lmap corner {SS FF} {format %.1f [mean_clock_arrival $name $corner]}]
  lappend references "$name at $pin, mean of the top's [llength $registers] registers [join $means { ps at SS, }] ps at FF"
}
unset_disable_timing $clock_entry

# Pins of every slice boundary
set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins -of_objects $slice]
}

set out [open $report_file w]
puts $out "Flat timing, mode $mode: $::env(TOP_NETLIST) with $::env(SLICE_NETLIST) in [llength $slices] slices"
puts $out "parasitics: $::env(TOP_SPEF_SS) and $::env(SLICE_SPEF_SS) (SS), $::env(TOP_SPEF_FF) and $::env(SLICE_SPEF_FF) (FF)"
foreach line $references {
  puts "ports count from $line"
  puts $out "ports count from $line"
}
close $out

# Registers and SRAMs of both levels, and the top's ports
set sequential [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "[llength $sequential] registers and SRAMs, [llength $inputs] inputs and [llength $outputs] outputs"

# Read a search's worst slack and path, before the next search deletes them
proc worst {paths} {
  set slack none
  set text ""
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$slack eq "none" || $path_slack < $slack} {
      set slack $path_slack
      set text "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list $slack $text]
}

# Judge setup at SS and hold at SS and FF between registers and on the port
# paths (from an input or to an output, each against its budget), both
# against the slack limit, and list the worst paths through a slice boundary
set failed 0
set worst_all ""
foreach {check delay corner} {setup max SS hold min SS hold min FF} {
  lassign [worst [find_timing_paths -path_delay $delay -corner $corner -from $sequential -to $sequential \
                    -group_path_count 1]] slack worst_path
  lassign [worst [find_timing_paths -path_delay $delay -corner $corner -from $inputs \
                    -group_path_count 1]] input_slack input_path
  lassign [worst [find_timing_paths -path_delay $delay -corner $corner -to $outputs \
                    -group_path_count 1]] output_slack output_path
  if {$output_slack ne "none" && ($input_slack eq "none" || $output_slack < $input_slack)} {
    set port_slack $output_slack
    set port_path $output_path
  } else {
    set port_slack $input_slack
    set port_path $input_path
  }
  set crossing {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -through $boundary \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend crossing [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set verdict [expr {$slack ne "none" && $slack >= $margin ? "PASS" : "FAIL"}]
  set port_verdict [expr {$port_slack ne "none" && $port_slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL" || $port_verdict eq "FAIL"} {
    set failed 1
  }
  foreach value [list $slack $port_slack] {
    if {$value ne "none" && ($worst_all eq "" || $value < $worst_all)} {
      set worst_all $value
    }
  }
  set line [format "%s %s %s: worst slack %s ps between registers, %s\n    worst path %s\n    port paths: %s ps, %s\n    worst port path %s\n    worst paths through a slice boundary:" \
    $mode $check $corner $slack $verdict $worst_path $port_slack $port_verdict $port_path]
  puts $line
  set out [open $report_file a]
  puts $out $line
  foreach path $crossing {
    set text [format "  %8.1f ps  %s -> %s" {*}$path]
    puts $text
    puts $out $text
  }
  close $out
  if {[llength $crossing] > 0} {
    report_checks -path_delay $delay -corner $corner -through $boundary -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report_file
  }
  report_checks -path_delay $delay -corner $corner -from $inputs -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
  report_checks -path_delay $delay -corner $corner -to $outputs -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
}

puts [format "MEASURE flat_%s %s %s %s" $mode $worst_all $margin [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
