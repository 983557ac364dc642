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

# Every driver must carry its parasitics: count those that carry none, and
# fail where more than one in a hundred of them do (unconnected outputs and constant nets have no
# wires); one parasitics set a corner that each read replaced would leave
# all but the last instance bare
set drivers_text ""
with_output_to_variable drivers_text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $drivers_text -> unannotated]} {
  puts "the parasitic annotation report could not be read"
  puts "MEASURE flat_$mode none $margin FAIL"
  exit 1
}
set all_drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "$unannotated of $all_drivers drivers carry no parasitics"
if {$unannotated > $all_drivers / 100} {
  puts "too many drivers carry no parasitics: the timing would be that of bare wires"
  puts "MEASURE flat_$mode none $margin FAIL"
  exit 1
}

# Read the mode's constraints with the clock tree built, so that port
# delays count from the propagated clock arrival
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Pins of every slice boundary
set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins -of_objects $slice]
}

set out [open $report_file w]
puts $out "Flat timing, mode $mode: $::env(TOP_NETLIST) with $::env(SLICE_NETLIST) in [llength $slices] slices"
puts $out "parasitics: $::env(TOP_SPEF_SS) and $::env(SLICE_SPEF_SS) (SS), $::env(TOP_SPEF_FF) and $::env(SLICE_SPEF_FF) (FF)"
close $out

# Registers and SRAMs of both levels. Port paths are left to each level's
# own run: the SDC times ports from the mean clock arrival at the registers,
# which a flat reading takes over the slices' registers too.
set sequential [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]]
puts "[llength $sequential] registers and SRAMs"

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

# Judge setup at SS and hold at SS and FF between registers, and list the
# worst paths through a slice boundary
set failed 0
set worst_all ""
foreach {check delay corner} {setup max SS hold min SS hold min FF} {
  lassign [worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]] port_slack port_path
  lassign [worst [find_timing_paths -path_delay $delay -corner $corner -from $sequential -to $sequential \
                    -group_path_count 1]] slack worst_path
  set crossing {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -through $boundary \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend crossing [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set verdict [expr {$slack ne "none" && $slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  if {$slack ne "none" && ($worst_all eq "" || $slack < $worst_all)} {
    set worst_all $slack
  }
  set line [format "%s %s %s: worst slack %s ps between registers, %s\n    worst path %s\n    with ports: %s ps, %s\n    worst paths through a slice boundary:" \
    $mode $check $corner $slack $verdict $worst_path $port_slack $port_path]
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
}

puts [format "MEASURE flat_%s %s %s %s" $mode $worst_all $margin [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
