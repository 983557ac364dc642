# Power of the slice netlist over one activity window
set window $::env(WINDOW)

# Read the typical-corner cells and the SRAMs, the netlist and its wires
foreach lib [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tbu_slice
read_spef $::env(SPEF)

# Read the functional constraints with the clock tree built
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Read the toggles and high time of each net of the slice's scope. The
# activity file names nets, which the timer reads as pins only at ports,
# so each net's activity is set on every pin of the net.
set in [open $::env(SAIF)]
set duration 0
set path {}
set inside 0
set nets [dict create]
while {[gets $in line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
    lappend path $name
    set inside [expr {[join $path /] eq $::env(SCOPE)}]
    continue
  }
  if {$inside && [regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)} $line -> name low high toggles]} {
    dict set nets [string map {\\ {}} $name] [list $high $toggles]
    continue
  }
  if {$inside && [regexp {^\s*\)\s*$} $line]} {
    # The end of the scope's net list
    set inside 0
    set path {}
  }
}
close $in
if {$duration == 0 || [dict size $nets] == 0} {
  puts "no activity of $::env(SCOPE) in $::env(SAIF)"
  exit 1
}

# Set each net's activity on its pins, in transitions a clock period
set annotated 0
set missing 0
dict for {name values} $nets {
  lassign $values high toggles
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet $name]
  set activity [expr {double($toggles) * $period / $duration}]
  set duty [expr {double($high) / $duration}]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock [get_clocks clk]
  }
  if {[llength $ports] > 0} {
    set_power_activity -input_ports $ports -activity $activity -duty $duty -clock [get_clocks clk]
  }
  incr annotated
}
set all_nets [llength [get_nets *]]
puts [format "ACTIVITY %s nets_in_file %d annotated %d of %d nets in the netlist (%.1f%%), %d names not found, duration %s ps" \
  $window [dict size $nets] $annotated $all_nets [expr {100.0 * $annotated / $all_nets}] $missing $duration]
report_activity_annotation

# Split the power into standard cells and macros
set report_file $::env(REPORT)
report_power -digits 9 > $report_file
set groups [dict create]
set in [open $report_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $in
if {![dict exists $groups Total]} {
  puts "no power report"
  exit 1
}
set total [lindex [dict get $groups Total] 3]
set macro [expr {[dict exists $groups Macro] ? [lindex [dict get $groups Macro] 3] : 0.0}]
set pad [expr {[dict exists $groups Pad] ? [lindex [dict get $groups Pad] 3] : 0.0}]
set cells [expr {$total - $macro - $pad}]
puts [format "POWER %s cells_mw %.6f macro_mw %.6f total_mw %.6f" $window [expr {$cells * 1e3}] \
  [expr {$macro * 1e3}] [expr {$total * 1e3}]]
foreach group {Sequential Combinational Clock} {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] internal switching leakage total
    puts [format "POWER %s %s internal_mw %.6f switching_mw %.6f leakage_mw %.6f total_mw %.6f" $window $group \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
}

# Report each clock gate's output activity: a closed gate has none
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set name [get_full_name [get_nets -of_objects $output]]
  set toggles [expr {[dict exists $nets $name] ? [lindex [dict get $nets $name] 1] : "unknown"}]
  puts [format "GATE %s %s toggles %s" $window [get_full_name $gate] $toggles]
}
