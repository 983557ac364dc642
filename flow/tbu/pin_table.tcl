# Reader of the top's pin table (flow/tbu/pins.csv)
#
# The table has comment lines that start with #, a header line and one row a
# signal pin: pin, edge (W, E, S or N), layer, the location x y at which the
# pin is placed (place_pin -location) and its shape xlo ylo xhi yhi, in um.
# read_pin_table returns a dict from each pin's name to a dict of those
# fields, and raises an error on any line that it cannot read, on a pin named
# twice and on an empty table, so that a table that cannot be read stops the
# flow or the check.

proc read_pin_table {path} {
  set header {pin edge layer x y xlo ylo xhi yhi}
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set table [dict create]
  set seen_header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split [string trim $line] ","]
    if {!$seen_header} {
      if {$fields ne $header} {
        error "$path line $number: header '[join $fields ,]' where '[join $header ,]' was expected"
      }
      set seen_header 1
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path line $number: [llength $fields] fields, [llength $header] expected"
    }
    lassign $fields name edge layer
    if {$edge ni {W E S N}} {
      error "$path line $number: edge '$edge' of $name is none of W, E, S, N"
    }
    if {![regexp {^M\d+$} $layer]} {
      error "$path line $number: layer '$layer' of $name"
    }
    foreach value [lrange $fields 3 end] {
      if {![string is double -strict $value]} {
        error "$path line $number: '$value' of $name is not a number"
      }
    }
    if {[dict exists $table $name]} {
      error "$path line $number: $name is named twice"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set table $name $row
  }
  if {!$seen_header || [dict size $table] == 0} {
    error "$path holds no pins"
  }
  return $table
}

# The database units of a table row's shape: {xlo ylo xhi yhi}
proc pin_table_box {row dbu} {
  return [lmap key {xlo ylo xhi yhi} { expr {round([dict get $row $key] * $dbu)} }]
}
