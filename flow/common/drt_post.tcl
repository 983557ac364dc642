# Timing repair on the detailed routes

# Hold and setup read somewhat differently on the extracted routes than on the
# global ones; repair them on the extraction, route the changes and extract
# again, undoing a round that does not pay
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
# Time no setup from it here: it switches only in the shift mode, whose
# period is 10 ns
set_false_path -setup -from [get_ports scan_en]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -skip_design

# Route again the nets of the markers that the repair's last routing left,
# with those on the pins of a block within 1.5 um of a marker, which may take
# other ways onto their pins: take their wires off and route them anew, at
# most three times
proc marker_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [lmap entry [regexp -all -inline {net:\S+} $text] { string range $entry 4 end }]
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach entry [regexp -all -inline {inst:\S+} $sources] {
      set inst [$block findInst [string range $entry 5 end]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        if {[$iterm getNet] ne "NULL"
            && [$box xMax] >= ($x0 - 1.5) * $dbu && [$box xMin] <= ($x1 + 1.5) * $dbu
            && [$box yMax] >= ($y0 - 1.5) * $dbu && [$box yMin] <= ($y1 + 1.5) * $dbu} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/5_route_drc_repair.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    break
  }
  set nets [marker_nets $report]
  if {![llength $nets]} {
    break
  }
  puts "Routed repair: round $round routes [llength $nets] nets again: $nets"
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}
report_worst_slack -max
report_worst_slack -min
