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

# Open every clock gate in shift. Synthesis ties the test enable of the
# gates it infers low, so the flops behind them would hold while the
# chains shift.
set opened 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match TIELO* $driver]} {
      puts "scan swap: FAIL clock gate [$inst getName] has its test enable on [$net getName], not tied low"
      exit 1
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}

# Remove tie cells left without a load
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
puts "scan swap: $opened inferred clock gates opened by scan_en, $unloaded unloaded tie cells removed"
