# Check of the stepping-B change against the new synthesis

# Holds the register pairs and the gated register of change.tcl to the
# synthesized netlist of the patched RTL: the new registers are exactly those
# that the base netlist lacks, each reads what its depth-test partner reads
# with discard registers in place of depth-test ones, and the discard flag of
# the update stage reaches the same registers as its depth-test flag
source [file join [file dirname [info script]] change.tcl]

foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design tbu_slice
set block [ord::get_db_block]
set failures 0

proc check {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Database names keep escapes before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "Change check: no register $name in $::env(CHECK_NETLIST)"
  }
  return $inst
}

# Registers and ports in the combinational fan-in of a net
proc fan_in {net} {
  if {[dict exists $::fan_in_of [$net getName]]} {
    return [dict get $::fan_in_of [$net getName]]
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set sources [plain [$bterm getName]] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set sources [plain [$inst getName]] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set sources [dict merge $sources [fan_in [$input getNet]]]
      }
    }
  }
  dict set ::fan_in_of [$net getName] $sources
  return $sources
}
set fan_in_of {}

# Registers whose next state a register's output reaches
proc fan_out {inst} {
  set reached {}
  set seen {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        dict set reached "[plain [$load getName]]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort [dict keys $reached]]
}

# New registers: those that the base netlist lacks
set channel [open $::env(CHECK_BASE_NETLIST)]
set base_registers {}
foreach {- name} [regexp -all -inline {\n\s+(?:DFF|SDF)\S+\s+\\?(\S+)\s+\(} [read $channel]] {
  dict set base_registers $name 1
}
close $channel
set added {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![dict exists $base_registers [plain [$inst getName]]]} {
    lappend added [plain [$inst getName]]
  }
}
set listed [lsort [dict values $change_copies]]
check [expr {[lsort $added] eq $listed}] "new registers: [llength $added] in the netlist, [llength $listed] in the change ([join [lsort $added] {, }])"

# Each new register reads what its partner reads, with the change's substitutions
set substitute [dict merge $change_copies $change_ports]
dict for {old new} $change_copies {
  set expected [lmap source [dict keys [fan_in [[[find_register $old] findITerm D] getNet]]] {
    expr {[dict exists $substitute $source] ? [dict get $substitute $source] : $source}
  }]
  set found [dict keys [fan_in [[[find_register $new] findITerm D] getNet]]]
  set missing {}
  foreach source $expected {
    if {$source ni $found} {
      lappend missing $source
    }
  }
  set extra {}
  foreach source $found {
    if {$source ni $expected} {
      lappend extra $source
    }
  }
  check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "$new reads as $old does, with discard for depth test ([llength $found] sources[expr {[llength $missing] ? ", lacks [lrange $missing 0 3]" : ""}][expr {[llength $extra] ? ", also reads [lrange $extra 0 3]" : ""}])"
}

# The gated flag: the discard flag of the update stage reaches what its
# depth-test flag reaches, and nothing else
lassign $change_gated gated gate
set by_flag [fan_out [find_register $gated]]
set by_gate [fan_out [find_register $gate]]
check [expr {$by_flag eq $by_gate}] "$gate reaches the [llength $by_gate] register inputs that $gated reaches ([lindex $by_gate 0] to [lindex $by_gate end])"

if {$failures} {
  error "Change check: $failures failed; change.tcl does not describe $::env(CHECK_NETLIST)"
}
puts "Change check: all passed"
