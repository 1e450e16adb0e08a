# PEAK_BACKLOG functional ECO on the routed release 1.2

source flow/settings.tcl
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Add the fast corner beside the slow one
foreach lib $::env(FAST_LIBS) {
  if {$lib ni $::env(SLOW_LIBS)} {
    read_liberty $lib
  }
}

# Read the final layout of release 1.2, timed in both modes at both corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc -mode shift constraints/shift.sdc
set_mode func
define_scene slow -mode func -liberty $::env(SLOW_LIBS)
define_scene fast -mode func -liberty $::env(FAST_LIBS)
read_sdc -mode func constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set db [ord::get_db]
set block [ord::get_db_block]
puts "peak eco: read [llength [$block getInsts]] cells from $::env(STAGE_INPUT)"

# Tell whether a logic cell drives nothing: it has outputs, and none of
# their nets has a load
proc drives_nothing {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  expr {$outputs > 0}
}

# Note the start: every cell, its master and its place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Count the start cells that left their place
proc moved_start_cells {label} {
  global start_cells
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "peak eco: $label, [llength $moved] start cells moved[expr {[llength $moved] ? ", such as [lrange $moved 0 4]" : ""}]"
  return [llength $moved]
}
set dead_at_start [lmap inst [$block getInsts] {expr {[drives_nothing $inst] ? [$inst getName] : [continue]}}]
puts "peak eco: [llength $dead_at_start] cells drive nothing at the start, kept as they are"

# Record each net's pins, with their cells' masters and places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# Take out the fill and open the routing for incremental change
remove_fillers
global_route -start_incremental

# Read the cones of the new and changed registers
source $::env(ECO_CONES)
puts "peak eco: cones of [llength $eco_gates] gates, [llength $eco_flops] new flops and [llength $eco_roots] rewired registers"

# Create the new nets
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "peak eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "peak eco: no net $name in the layout"
  }
  return $net
}

# Create the gates of the cones
foreach gate $eco_gates {
  lassign $gate name master_name gate_pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "peak eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $gate_pins {
    lassign $pin pin_name kind net_name
    [$inst findITerm $pin_name] connect [eco_net $net_name]
  }
}

# Create the new registers as scan flops under their own names, clock and
# scan pins left for the stitch below
array set twin $scan(twins)
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name gate_pins
  if {![info exists twin($master_name)]} {
    error "peak eco: no scan twin for $master_name of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach pin $gate_pins {
    lassign $pin pin_name kind net_name
    if {$kind eq "clock"} {
      set clock($inst) $net_name
    } else {
      [$inst findITerm $pin_name] connect [eco_net $net_name]
    }
  }
  lappend new_flops $inst
}

# Rewire the data inputs of the changed registers
set orphans {}
foreach root $eco_roots {
  lassign $root name pin_name kind net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "peak eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# Sweep the gates that now drive nothing, back from the old data inputs,
# and the nets they leave empty
set swept 0
set removed {}
while {[llength $orphans]} {
  set net [lindex $orphans end]
  set orphans [lrange $orphans 0 end-1]
  if {[catch {$net getName}]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![drives_nothing $inst] || [$inst getName] in $dead_at_start} {
    continue
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  incr swept
  foreach empty $outputs {
    if {![llength [$empty getITerms]] && ![llength [$empty getBTerms]]} {
      odb::dbNet_destroy $empty
    }
  }
  lappend orphans {*}$inputs
}
puts "peak eco: $swept dead gates swept"
set report [open $out_dir/removed_cells.txt w]
puts $report [join [lsort $removed] \n]
close $report

# Place each new cell at the mean of the cells it connects to, taking the
# new cells' own places from the round before
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
foreach inst $new_cells {
  set place($inst) {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists place($other_inst)]} {
          if {[llength $place($other_inst)]} {
            lappend xs [lindex $place($other_inst) 0]
            lappend ys [lindex $place($other_inst) 1]
          }
        } else {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set next($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach inst [array names next] {
    set place($inst) $next($inst)
  }
}
set placed [lmap inst $new_cells {expr {[llength $place($inst)] ? $place($inst) : [continue]}}]
if {![llength $placed]} {
  error "peak eco: no place found for any new cell"
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap p $placed {lindex $p 0}]] / [llength $placed]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $placed {lindex $p 1}]] / [llength $placed]}]]
foreach inst $new_cells {
  if {![llength $place($inst)]} {
    set place($inst) $centre
  }
  $inst setLocation {*}[lmap value $place($inst) {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}
global_connect

# Lock every start cell in its place for the whole ECO, because the repair
# commands legalize what they touch and moved start cells without it
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "peak eco: [llength $locked] start cells locked"

# Legalize the new cells only
proc legalize_new {label} {
  detailed_placement
  check_placement
  puts "peak eco: $label legalized"
}
legalize_new "new cells"
moved_start_cells "after placing the new cells"

# Find the clock port behind a pin, through buffers and inverters only, so
# that a gated branch gives none
proc ungated_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the element before each scan flop: the flop, latch or port that
# drives its scan input through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list cell [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trace the chains from their scan inputs and count their flops
set scan_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $scan(flops) $master_name] && [$inst findITerm SI] ne "NULL" && $inst ni $new_flops} {
    lappend scan_cells $inst
  } elseif {[string match $scan(lockup) $master_name]} {
    lappend scan_cells $inst
  }
}
foreach inst $scan_cells {
  set pin [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
  set source [scan_source [$inst findITerm $pin]]
  if {$source eq ""} {
    error "peak eco: scan input of [$inst getName] traces to nothing"
  }
  set following($source) $inst
}
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) 0
  set key [list port "scan_in\[$chain\]"]
  while {[info exists following($key)]} {
    set inst $following($key)
    if {[$inst findITerm SI] ne "NULL"} {
      set chain_of($inst) $chain
      incr length($chain)
    }
    set key [list cell [$inst getName]]
  }
}
set traced [llength [array names chain_of]]
set flop_count [llength [lmap inst $scan_cells {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]]
if {$traced != $flop_count} {
  error "peak eco: chains reach $traced of $flop_count scan flops"
}
puts "peak eco: $chain_count chains traced, longest [tcl::mathfunc::max {*}[lmap chain [array names length] {set length($chain)}]] flops"

# Put each new flop into the chain of its nearest start flop of the same
# ungated clock with room, ahead of that flop, and on that flop's clock net
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set candidates {}
  foreach other [array names chain_of] {
    lassign [$other getLocation] other_x other_y
    lappend candidates [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set chosen ""
  foreach entry [lsort -integer -index 1 $candidates] {
    set other [lindex $entry 0]
    if {$length($chain_of($other)) >= $scan(max_chain)} {
      continue
    }
    if {[ungated_clock [$other findITerm CLK]] ne $clock($inst)} {
      continue
    }
    set chosen $other
    break
  }
  if {$chosen eq ""} {
    error "peak eco: no chain with room on $clock($inst) for [$inst getName]"
  }
  set scan_in_pin [$chosen findITerm SI]
  set previous_net [$scan_in_pin getNet]
  $scan_in_pin disconnect
  [$inst findITerm SI] connect $previous_net
  $scan_in_pin connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
  [$inst findITerm CLK] connect [[$chosen findITerm CLK] getNet]
  set chain_of($inst) $chain_of($chosen)
  incr length($chain_of($chosen))
  puts "peak eco: [$inst getName] in chain $chain_of($chosen) ahead of [$chosen getName], clock net [[[$chosen findITerm CLK] getNet] getName]"
}
puts "peak eco: longest chain now [tcl::mathfunc::max {*}[lmap chain [array names length] {set length($chain)}]] flops"

# Count the setup, hold, slew and capacitance misses on estimated wires
proc report_worst {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1]
      set worst($delay) [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
    puts [format "peak eco: %s %s worst setup %.1f ps, worst hold %.1f ps" $label $scene $worst(max) $worst(min)]
  }
  puts "peak eco: $label [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Repair hold to 10 ps, twice the flow's ECO margin, because sign-off read
# the new paths 1.7 ps below this stage and release 1.2 hands over +9.7 ps
set peak_hold_margin 10.0

# Repair timing with the start cells kept as they are, so that no start
# cell is resized or moved
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_worst edited
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $peak_hold_margin
buffer_bare_ports "peak eco" peak
foreach inst $held {
  $inst setDoNotTouch 0
}
moved_start_cells "after repair"
legalize_new "new and repair cells"
moved_start_cells "after placing the repair cells"
report_worst repaired

# Take the wires off every net whose pins changed or moved
set pins_after [net_pins]
set ripped 0
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ripped
  }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]]
puts "peak eco: $added cells added, $swept removed, $ripped nets to route again"

# Route the changed nets, then mend antennas where any remain
global_route -end_incremental
moved_start_cells "after global routing"
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
moved_start_cells "after detailed routing"
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $out_dir/antenna_$round.rpt]
  puts "peak eco: antenna check $round, $antennas nets in violation"
  if {$antennas == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
if {$antennas != 0} {
  error "peak eco: $antennas antenna violations left"
}

# Fill and connect the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
if {[moved_start_cells "after filling"]} {
  error "peak eco: start cells moved"
}

# Release the start cells, then write the layout, the netlist and the
# constraints of each mode
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out_dir/$design.v
write_sdc -mode func $out_dir/${design}_func.sdc
write_sdc -mode shift $out_dir/${design}_shift.sdc

# Extract the wires and report the final timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$design.spef
report_worst extracted
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 1 -format end > $out_dir/hold.rpt
puts "peak eco: wrote $out_dir/$design.def"
