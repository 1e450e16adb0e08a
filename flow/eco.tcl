# Timing ECO on the routed design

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

# Read the routed design, timed in both modes at both corners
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
free_scan_enable
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set block [ord::get_db_block]

# Count the setup, hold, slew and capacitance misses on the extracted
# wires, with the ECO's margins
proc count_violations {label} {
  global eco
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set count 0
  foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} margin [list $eco(setup_margin) $eco(hold_margin)] {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1]
      set worst($delay) [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      if {$worst($delay) < $margin} {
        incr count
      }
    }
    puts [format "eco: %s %s worst setup %.1f ps, worst hold %.1f ps" $label $scene $worst(max) $worst(min)]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: $label $slews slew and $caps capacitance violations"
  expr {$count + $slews + $caps}
}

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

set violations [count_violations routed]
if {$violations == 0} {
  puts "eco: no violations at the margins of $eco(setup_margin) ps setup and $eco(hold_margin) ps hold, layout kept"
} else {
  puts "eco: $violations violations, repairing"
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco(setup_margin)
  repair_timing -hold -hold_margin $eco(hold_margin)
  buffer_bare_ports eco eco

  # Legalize the new and resized cells only, with every other cell locked
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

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
  puts "eco: $added cells added, $ripped nets to route again"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  check_antennas -report_file $out_dir/antenna.rpt
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  count_violations repaired
}

# Save the design before the next extraction
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "eco: wrote $out_dir/$design.def"
