# Parasitics of one level, extracted with the platform's rules

source [file join [file dirname [info script]] read_layout.tcl]

# Give each via the resistance of the platform's RC settings, in ohms, since
# the technology LEF has none
set settings [open $::env(HANDOFF_RC_SETTINGS)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
