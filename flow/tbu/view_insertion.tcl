# Insertion delay of a hardened slice, read from its timing view

# Read the insertion delay of the slice's clock pin from its view: a table of
# rising delays over the input slew, for the shortest and the longest path
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "Clock balance: no $kind in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    dict set found $kind [list [split $slews ,] [split $values ,]]
  }
  return $found
}

# Interpolate a table at a slew
proc table_at {table slew} {
  lassign $table slews values
  for {set k 1} {$k < [llength $slews]} {incr k} {
    if {$slew <= [lindex $slews $k] || $k == [llength $slews] - 1} {
      set s0 [lindex $slews $k-1]
      set s1 [lindex $slews $k]
      set v0 [lindex $values $k-1]
      set v1 [lindex $values $k]
      return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
}

# Mean of the shortest and the longest insertion at a clock slew, from a view
proc mean_insertion {view slew} {
  return [expr {([table_at [dict get $view min_clock_tree_path] $slew] \
    + [table_at [dict get $view max_clock_tree_path] $slew]) / 2}]
}

