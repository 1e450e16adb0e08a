# Scan flop swap

# Replace each plain flop by its scan twin under the same name, with the
# scan enable wired and the scan input left for the stitch. Flops with an
# asynchronous reset have no twin, and the reset synchronizers stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
array set twin $scan(twins)
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $scan(plain) {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
