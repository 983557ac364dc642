# Pins and outline of two abstracts of one block, or the signal pins of an
# abstract against a pin table
#
# Usage: tclsh compare_pins.tcl NEW.lef FROZEN.lef
#        tclsh compare_pins.tcl NEW.lef TABLE.csv
#
# With a pin table (flow/tbu/pins.csv, read by flow/tbu/pin_table.tcl) the
# abstract's signal pins are compared with the table's rows, each pin's
# layer and shape; supply pins and the size are not in the table.
source [file join [file dirname [info script]] .. tbu pin_table.tcl]

# Return the macro's size and each pin's shapes, as a dict
proc read_pins {path} {
  set file [open $path]
  set pins [dict create]
  set pin ""
  set layer ""
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if {$pin eq ""} {
          dict set pins SIZE [list [format %.4f [lindex $words 1]] [format %.4f [lindex $words 3]]]
        }
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {}
      }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          dict lappend pins SUPPLY $pin
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT - POLYGON {
        if {$pin ne ""} {
          set points [lmap value [lrange $words 1 end-1] {format %.4f $value}]
          dict lappend pins $pin [list $layer [lindex $words 0] {*}$points]
        }
      }
    }
  }
  close $file
  return $pins
}

# Return a pin table's signal pins as read_pins gives an abstract's
proc read_table {path} {
  set pins [dict create]
  dict for {name row} [read_pin_table $path] {
    set points [lmap key {xlo ylo xhi yhi} { format %.4f [dict get $row $key] }]
    dict set pins $name [list [list [dict get $row layer] RECT {*}$points]]
  }
  return $pins
}

lassign $argv new_path frozen_path
set new [read_pins $new_path]
set table [string match *.csv $frozen_path]
if {$table} {
  # The abstract's signal pins alone
  set new [dict remove $new SIZE SUPPLY {*}[expr {[dict exists $new SUPPLY] ? [dict get $new SUPPLY] : {}}]]
  set frozen [read_table $frozen_path]
} else {
  set new [dict remove $new SUPPLY]
  set frozen [dict remove [read_pins $frozen_path] SUPPLY]
}
puts "comparing the pins of $new_path with $frozen_path"

# Report every pin that is missing, added or moved, and the outline
set differences 0
foreach name [lsort -unique [concat [dict keys $new] [dict keys $frozen]]] {
  if {![dict exists $new $name]} {
    puts "  $name: missing from $new_path"
  } elseif {![dict exists $frozen $name]} {
    puts "  $name: not in $frozen_path"
  } elseif {[lsort [dict get $new $name]] ne [lsort [dict get $frozen $name]]} {
    puts "  $name: [dict get $new $name] against [dict get $frozen $name]"
  } else {
    continue
  }
  incr differences
}

if {$table} {
  puts "[dict size $frozen] signal pins compared, $differences differ"
  if {$differences > 0} {
    puts "FAIL the block's abstract does not have the pins of the table"
    exit 1
  }
  puts "PASS the block's abstract has the pins of the table"
  exit 0
}
puts "[expr {[dict size $frozen] - 1}] pins and the size compared, $differences differ"
if {$differences > 0} {
  puts "FAIL the block's abstract does not fit the top's layout"
  exit 1
}
puts "PASS the block's abstract fits the top's layout"
