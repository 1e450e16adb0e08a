# Clock and budget report

# Limits of the specification
set limit(skew) 80.0
set limit(insertion) 350.0
set limit(balance) 80.0
set limit(hold_share) 10.0
set limit(slvt_share) 32.0
set limit(utilization) 54.0
set limit(utilization_tolerance) 0.5
set limit(chain) 300

# Cells by name. The repair names its hold buffers hold<N>.
set trees {clk_isp clk_mem}
set hold_pattern hold*
set slvt_pattern *_SL
set buffer_patterns {BUF* INV* CKINV* HB*}
set gate_pattern ICG*
set staging_master fakeregfile_128x64

set failures 0
proc result {status item text} {
  global failures
  puts [format "clock report: %-4s %-28s %s" $status $item $text]
  if {$status ne "PASS"} {
    incr failures
  }
}
proc verdict {pass} {
  expr {$pass ? "PASS" : "FAIL"}
}

# Check the inputs; a missing one fails at once
foreach name {REPORT_DEF FLOORPLAN_DEF TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS RC_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock report: FAIL missing input $name, which is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set inputs [concat flow/settings.tcl flow/load.tcl constraints/func.sdc $::env(REPORT_DEF) \
  $::env(FLOORPLAN_DEF) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLOW_LIBS) $spef]
foreach file $inputs {
  if {![file readable $file]} {
    puts "clock report: FAIL missing input $file"
    exit 1
  }
}

# Read the views, the design and its constraints
puts "clock report: reading $::env(REPORT_DEF)"
source flow/settings.tcl
source flow/load.tcl
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walk a clock from its port through buffers, inverters and clock gates.
# Return the sinks, each with what drives it: the port, a gate on the port,
# or the tree. A gate that hangs on the tree and drives its flops directly
# is the tree's last level.
proc clock_network {port} {
  global buffer_patterns gate_pattern
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set queue [list [$bterm getNet] port]
  set sinks {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net source]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[matches $master $buffer_patterns]} {
        set output [[$inst findITerm Y] getNet]
        set next buffer
      } elseif {[string match $gate_pattern $master]} {
        set output [[$inst findITerm GCLK] getNet]
        set next [expr {$source eq "port" ? "gate" : "buffer"}]
      } else {
        lappend sinks [list $iterm $source]
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output $next
      }
    }
  }
  return $sinks
}

# Read the clock arrival at a sink
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Clock trees: a sink that hangs on the port or on a clock gate directly has
# no tree above it yet
set have_trees 1
foreach tree $trees {
  set sinks($tree) [clock_network $tree]
  set direct 0
  foreach sink $sinks($tree) {
    if {[lindex $sink 1] ne "buffer"} {
      incr direct
    }
  }
  set tree_text($tree) ""
  if {[llength $sinks($tree)] == 0} {
    set tree_text($tree) "no clock pins reached from the port"
  } elseif {$direct} {
    set tree_text($tree) "no tree yet: $direct of [llength $sinks($tree)] clock pins on the port or a clock gate directly"
  }
  if {$tree_text($tree) ne ""} {
    set have_trees 0
  }
  puts "clock report: $tree reaches [llength $sinks($tree)] clock pins"
}

# Read the constraints, which time the trees as propagated once they exist
set ::clock_tree_built $have_trees
read_sdc constraints/func.sdc

# Take extracted parasitics where given, else estimate them from placement
if {$spef ne ""} {
  read_spef $spef
  puts "clock report: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clock report: parasitics estimated from placement"
}

# Skew and insertion delay of each tree
foreach tree $trees {
  if {!$have_trees} {
    set reason [expr {$tree_text($tree) ne "" ? $tree_text($tree) : "no tree yet on the other clock"}]
    result FAIL "$tree skew" $reason
    result FAIL "$tree insertion delay" $reason
    continue
  }
  set latest -1e30
  set earliest 1e30
  set unread {}
  foreach sink $sinks($tree) {
    set pin [sta::db_to_sta_pin [lindex $sink 0]]
    set name [get_full_name $pin]
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unread $name
      continue
    }
    set latency($name) $value
    set instance_latency($tree,[string range $name 0 [string last / $name]-1]) $value
    if {$value > $latest} {
      set latest $value
      set latest_pin $name
    }
    if {$value < $earliest} {
      set earliest $value
      set earliest_pin $name
    }
  }
  if {[llength $unread] || ![info exists latest_pin]} {
    set text "[llength $unread] clock pins without an arrival, such as [lindex $unread 0]"
    result FAIL "$tree skew" $text
    result FAIL "$tree insertion delay" $text
    continue
  }
  set skew [expr {$latest - $earliest}]
  result [verdict [expr {$skew <= $limit(skew)}]] "$tree skew" \
    [format "%.1f ps, limit %.0f (%s %.1f, %s %.1f)" $skew $limit(skew) $earliest_pin $earliest $latest_pin $latest]
  result [verdict [expr {$latest <= $limit(insertion)}]] "$tree insertion delay" \
    [format "%.1f ps, limit %.0f (%s)" $latest $limit(insertion) $latest_pin]
  unset latest_pin earliest_pin
}

# Tree balance at the crossing flops and the staging macros' two clock pins
if {!$have_trees} {
  result FAIL "tree balance" "no tree yet"
} else {
  set worst -1.0
  set pairs 0
  set unmatched {}
  foreach {from to} {clk_isp clk_mem clk_mem clk_isp} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      # Skip paths from and to ports, which are no crossing flops
      set start [get_full_name [get_property $path startpoint]]
      if {[get_property $path endpoint_clock_pin] eq "" || [string first / $start] < 0} {
        continue
      }
      set launch [string range $start 0 [string last / $start]-1]
      set capture [get_full_name [get_property $path endpoint_clock_pin]]
      if {![info exists instance_latency($from,$launch)] || ![info exists latency($capture)]} {
        lappend unmatched "$launch to $capture"
        continue
      }
      incr pairs
      set difference [expr {abs($instance_latency($from,$launch) - $latency($capture))}]
      if {$difference > $worst} {
        set worst $difference
        set worst_text "$launch to $capture"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $staging_master} {
      continue
    }
    set write_pin [get_full_name [sta::db_to_sta_pin [$inst findITerm wclk]]]
    set read_pin [get_full_name [sta::db_to_sta_pin [$inst findITerm rclk]]]
    if {![info exists latency($write_pin)] || ![info exists latency($read_pin)]} {
      result FAIL "tree balance" "$write_pin or $read_pin has no clock arrival"
      continue
    }
    incr pairs
    set difference [expr {abs($latency($write_pin) - $latency($read_pin))}]
    if {$difference > $worst} {
      set worst $difference
      set worst_text "$write_pin to $read_pin"
    }
  }
  if {[llength $unmatched]} {
    result FAIL "tree balance" "[llength $unmatched] crossings off the two trees, such as [lindex $unmatched 0]"
  } elseif {$pairs == 0} {
    result FAIL "tree balance" "no crossing flops or staging macros found"
  } else {
    result [verdict [expr {$worst <= $limit(balance)}]] "tree balance" \
      [format "%.1f ps over %d crossings and staging pin pairs, limit %.0f (%s)" $worst $pairs $limit(balance) $worst_text]
  }
}

# Cell counts and areas by kind
set dbu [$block getDefUnits]
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match $hold_pattern [$inst getName]] && [matches [$master getName] $buffer_patterns]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
    if {[string match $slvt_pattern [$master getName]]} {
      incr slvt_count
    }
  }
  if {$type in {CORE CORE_WELLTAP BLOCK}} {
    set placed_area [expr {$placed_area + $area}]
  }
}
if {$cell_count == 0} {
  result FAIL "standard cells" "none in $::env(REPORT_DEF)"
  exit 1
}

# Hold buffers as a share of standard-cell area
set share [expr {100.0 * $hold_area / $cell_area}]
result [verdict [expr {$share < $limit(hold_share)}]] "hold buffers" \
  [format "%.2f%% of %.1f um2, %d buffers of %.1f um2, limit under %.0f%%" $share $cell_area $hold_count $hold_area $limit(hold_share)]

# SLVT share of cells
set share [expr {100.0 * $slvt_count / $cell_count}]
result [verdict [expr {$share <= $limit(slvt_share)}]] "SLVT cells" \
  [format "%.2f%%, %d of %d cells, limit %.0f%%" $share $slvt_count $cell_count $limit(slvt_share)]

# Utilization: cells, taps and macros over the core, at the floorplan and now
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set floorplan_area 0.0
set floorplan_cells 0
set in_components 0
set floorplan_def [open $::env(FLOORPLAN_DEF)]
while {[gets $floorplan_def line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      result FAIL "utilization" "cell $master_name of the floorplan has no view"
      break
    }
    if {[$master getType] in {CORE CORE_WELLTAP BLOCK}} {
      set floorplan_area [expr {$floorplan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr floorplan_cells
    }
  }
}
close $floorplan_def
set at_floorplan [expr {100.0 * $floorplan_area / $core_area}]
set now [expr {100.0 * $placed_area / $core_area}]
set low [expr {$limit(utilization) - $limit(utilization_tolerance)}]
set high [expr {$limit(utilization) + $limit(utilization_tolerance)}]
result [verdict [expr {$floorplan_cells > 0 && $at_floorplan >= $low && $at_floorplan <= $high}]] \
  "utilization" [format "%.2f%% at the floorplan, %.2f%% now, limit %.1f%% to %.1f%% at the floorplan" $at_floorplan $now $low $high]

# Scan chains: follow each from scan_in to scan_out through SI and QN
proc scan_next {net depth} {
  global buffer_patterns
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {$pin eq "A" && $depth < 64 && [matches $master $buffer_patterns]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_next $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [lsort -unique [scan_next $net 0]]}]
    if {[llength $next] != 1} {
      lappend broken "scan_in\[$index\] after $length flops, next [llength $next] ([join $next { }])"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$index\]"} {
      lappend lengths $length
      break
    }
    if {[string match scan_out* $next] || $length > 100000} {
      lappend broken "scan_in\[$index\] ends on $next"
      break
    }
    set output QN
    if {[$next findITerm SI] eq "NULL"} {
      set output Q
    } else {
      incr length
    }
    set net [[$next findITerm $output] getNet]
  }
}
if {[llength $lengths] == 0} {
  result FAIL "scan chains" "no whole chain, [llength $broken] broken, such as [lindex $broken 0]"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set text "[llength $lengths] chains, longest $longest flops, shortest [tcl::mathfunc::min {*}$lengths], limit $limit(chain)"
  if {[llength $broken]} {
    result FAIL "scan chains" "$text, [llength $broken] broken, such as [lindex $broken 0]"
  } else {
    result [verdict [expr {$longest <= $limit(chain)}]] "scan chains" $text
  }
}

puts "clock report: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
