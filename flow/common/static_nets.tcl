# Repair of the static test nets on the global routes
#
# The ports named in STATIC_PORTS (test_mode), and scan_en, are held
# constant in each mode. Repairs skip the nets that case analysis holds, and
# the placement estimate that built their buffers at the clock tree stage
# reads their long wires short. On the global routes, repair these nets alone,
# at both corners, with a margin on the slew and capacitance limits that the
# detailed routes may use up, and wires no longer than STATIC_WIRE_LENGTH; every
# other net is held for the call, since the repair of the global routes would
# otherwise buffer the nets into and over the slices for sharper edges, which
# no limit asks for (see flow/tbu/config.mk).
#
# The nets are found by query: each port's net, and the nets behind buffers
# and inverters that it drives.

proc static_cone_nets {ports} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "Static nets: no net on port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [dict values $found]
}

set static_ports [concat $::env(STATIC_PORTS) scan_en]
set static_nets [static_cone_nets $static_ports]
set static_names [lmap net $static_nets { $net getName }]
puts "Static nets: [llength $static_nets] nets behind [join $static_ports {, }]"

# Hold every other signal net for the call
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getName] in $static_names || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}

foreach port $static_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -case_ports -slew_margin $::env(STATIC_SLEW_MARGIN) -cap_margin $::env(STATIC_SLEW_MARGIN) \
  -max_wire_length $::env(STATIC_WIRE_LENGTH)
foreach net $held {
  $net setDoNotTouch 0
}
