# Times one setup path of the top at SS in openroad as the sign-off reads it (the layout and
# parasitics of a whole sign-off run, the functional constraints, clocks propagated, on-chip
# variation), with one ingredient changed at a time, to tell what a path's slack is made of.
# Not a check: it prints figures and judges nothing.
#
# Run: openroad -no_splash -no_init -threads 4 -exit scripts/port_path_timing.tcl
# from the repository's root, with these variables in the environment:
#   RUN         folder of the top's whole sign-off run (layout/final.odb, parasitics/SS.spef,
#               liberty/ with its copies of the cell libraries)
#   SLICE_LIB   the slice's slow timing view (build/tbu_slice/views/tbu_slice_slow.lib)
#   FROM, TO    start port and end pin of the path (default m_axi_rdata[115] and its r_beat flop)
#   SPEF        parasitics to read instead of RUN's (another extraction of the same layout)
#   LIBS        run (RUN's library copies, the default) or kit (the kit's own files)
#   DERATE      sdc (default), none, late (late only) or early (early only)
#   REF         auto (default: the constraints' reference register), pin:NAME (that register
#               clock pin, brackets escaped as get_pins takes them) or clock (no reference pin:
#               the port delay counts from the clock edge)
#   BUDGET      the AXI inputs' budget in ps instead of 500 (with REF=clock, budget plus mean)
#   ENDS        file that gets every setup endpoint: slack (ps), endpoint, start point, from port, to port
# Each run prints a RESULT line with the path's slack and the reference register, and the
# early, late and midway clock arrival at the reference and at the capture flop.
proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set run $::env(RUN)
set spef [env_or SPEF $run/parasitics/SS.spef]
set root [pwd]
set work [file normalize [env_or WORK /tmp/port_path_timing.[pid]]]
file mkdir $work

# The cells at SS: the kit's files, or the run's copies where it made them
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    set copy $run/liberty$kit/asap7sc7p5t_$name
    lappend libs [expr {[env_or LIBS run] eq "run" && [file exists $copy] ? $copy : "$kit/asap7sc7p5t_$name"}]
  }
}
lappend libs $kit/fakeram_256x64.lib $kit/fakeram7_64x256.lib $::env(SLICE_LIB)
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $spef

# The constraints, with the reference and the AXI budget changed where asked, in a copy
# under WORK; a change that finds nothing to change stops the run
set channel [open $root/constraints/tbu_func.sdc]
set text [read $channel]
close $channel
set ref [env_or REF auto]
if {$ref ne "auto"} {
  set words [expr {$ref eq "clock" ? {[list -clock clk]} : "\[list -clock clk -reference_pin \[get_pins {[string range $ref 4 end]}\]\]"}]
  if {![regsub {set core_outside \[at_mean_arrival clk\]} $text "set core_outside $words" text]} {
    error "no 'set core_outside \[at_mean_arrival clk\]' in the constraints"
  }
}
if {[env_or BUDGET ""] ne ""} {
  if {![regsub {(set_input_delay \{\*\}\$core_outside -max )500( \$axi_inputs)} $text "\\1$::env(BUDGET)\\2" text]} {
    error "no AXI input budget of 500 in the constraints"
  }
}
set copy $work/tbu_func.sdc
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $copy
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
switch [env_or DERATE sdc] {
  sdc {}
  none {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  late {
    set_timing_derate -early 1.0
  }
  early {
    set_timing_derate -late 1.0
  }
  default {
    error "DERATE is sdc, none, late or early"
  }
}
# As the sign-off does: parasitics again once the constraints have asked for arrivals
read_parasitics $spef

set_cmd_units -time ns -capacitance fF -resistance kohm
set from [get_ports [env_or FROM {m_axi_rdata[115]}]]
set to [get_pins [env_or TO {u_rd_merge.r_beat\[115\]$_DFF_P_/D}]]
set ends [find_timing_paths -from $from -to $to -path_delay max]
if {![llength $ends]} {
  error "no path from [get_full_name $from] to [get_full_name $to]"
}
# Read the slack before any report, which ends the path object
set slack [get_property [lindex $ends 0] slack]
set reference "-"
# The reference register: the clock pin whose arrival the port delay counts from
sta::redirect_string_begin
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 4
set text [sta::redirect_string_end]
if {[regexp {\n[^\n]*\^ (\S+/CLK) \([^\n]*\n[^\n]*input external delay} $text -> pin]} {
  set reference $pin
}
puts [format "RESULT slack_ps %.2f reference %s" [expr {$slack * 1000}] $reference]

proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
  set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
  format "early %.2f late %.2f midway %.2f" [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {($early + $late) / 2 * 1e12}]
}
set capture [get_pins [regsub {/[^/]+$} [get_full_name $to] /CLK]]
puts "ARRIVAL capture [get_full_name $capture] [arrivals $capture]"
if {$reference ne "-"} {
  puts "ARRIVAL reference $reference [arrivals [get_pins [string map {[ \\[ ] \\]} $reference]]]"
}
puts [format "MEAN %.2f" [expr {[mean_clock_arrival clk] * 1000}]]
puts $text

if {[env_or ENDS ""] ne ""} {
  set channel [open $::env(ENDS) w]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts $channel [format "%.3f\t%s\t%s\t%d\t%d" [expr {[get_property $end slack] * 1000}] [get_full_name $stop] \
      [get_full_name $start] [$start is_top_level_port] [$stop is_top_level_port]]
  }
  close $channel
}
