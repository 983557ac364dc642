# Scan flop swap

# Replace every flop by its scan twin: DFFHQN by SDFH, DFFLQN by SDFL. The
# twin keeps the flop's name and its D, CLK and QN nets, and adds SE on the
# scan enable port and SI, which chain stitching joins later. The masters
# differ in pin count, so each flop is rebuilt rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net at its port
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops now scan flops"

# Stop on a storage cell that has no scan twin
if {[llength $plain]} {
  error "Scan swap: [llength $plain] storage cells have no scan twin, first [lrange $plain 0 4]"
}
