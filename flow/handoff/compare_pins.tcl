# Pins and outline of two abstracts of one block
#
# Usage: tclsh compare_pins.tcl NEW.lef FROZEN.lef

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

lassign $argv new_path frozen_path
set new [read_pins $new_path]
set frozen [read_pins $frozen_path]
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

puts "[expr {[dict size $frozen] - 1}] pins and the size compared, $differences differ"
if {$differences > 0} {
  puts "FAIL the block's abstract does not fit the top's layout"
  exit 1
}
puts "PASS the block's abstract fits the top's layout"
