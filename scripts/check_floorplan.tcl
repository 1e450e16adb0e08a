# Floorplan and scan check

# Targets of the plan
set target(utilization) 54.0
set target(utilization_tolerance) 0.5
set target(aspect) 1.4
set target(aspect_tolerance) 0.02
set target(halo) 2.0
set target(orientations) {R0 MY}
set target(chain_limit) 300
set target(chain_plan) 280
set target(top_layer) 7
set target(pin_layers) {M4 M5}
set target(supply_layers) M9

set failures 0
proc pass {kind text} {
  puts "check floorplan: PASS $kind: $text"
}
proc fail {kind text} {
  global failures
  puts "check floorplan: FAIL $kind: $text"
  incr failures
}

# Read the settings, the views and the placed design; a missing input fails
foreach file [list flow/settings.tcl $::env(FLOORPLAN_DEF) $::env(PLACED_DEF)] {
  if {![file readable $file]} {
    puts "check floorplan: FAIL input: $file is missing"
    exit 1
  }
}
source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Core and die
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Outline: a rectangle of 1.4:1, long east-west
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set text [format "core %.2f x %.2f um, %.3f:1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
if {abs($aspect - $target(aspect)) > $target(aspect_tolerance)} {
  fail outline $text
} else {
  pass outline $text
}

# Utilization at the floorplan: cells, taps and macros over the core,
# counted from the floorplan's own component list
set floorplan_def [open $::env(FLOORPLAN_DEF)]
set used 0.0
set rows_box {}
set in_components 0
while {[gets $floorplan_def line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  } elseif {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y columns step]} {
    set x1 [expr {$x + $columns * $step}]
    set y1 [expr {$y + round($floorplan(row_height) * $dbu)}]
    if {$rows_box eq ""} {
      set rows_box [list $x $y $x1 $y1]
    } else {
      lassign $rows_box box_x0 box_y0 box_x1 box_y1
      set rows_box [list [expr {min($x, $box_x0)}] [expr {min($y, $box_y0)}] [expr {max($x1, $box_x1)}] [expr {max($y1, $box_y1)}]]
    }
  }
}
close $floorplan_def
if {$rows_box eq ""} {
  fail utilization "the floorplan has no rows"
} else {
  lassign $rows_box x0 y0 x1 y1
  set utilization [expr {100.0 * $used / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  set low [expr {$target(utilization) - $target(utilization_tolerance)}]
  set high [expr {$target(utilization) + $target(utilization_tolerance)}]
  set text [format "%.2f%% at the floorplan, target %.1f%% within %.1f" $utilization $target(utilization) $target(utilization_tolerance)]
  if {[info exists floorplan(frozen_core)]} {
    append text " in the frozen outline"
  }
  if {$utilization < $low || $utilization > $high} {
    fail utilization $text
  } else {
    pass utilization $text
  }
}
if {$floorplan(utilization) != $target(utilization)} {
  fail utilization "the settings aim at $floorplan(utilization)%"
}

# Macros: R0 or MY only, each with its halo
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set bad_orient {}
set bad_halo {}
foreach inst $macro_insts {
  if {[$inst getOrient] ni $target(orientations)} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $target(halo) - 0.001 || [um [$halo xMax]] < $target(halo) - 0.001} {
    lappend bad_halo [$inst getName]
  }
}
if {[llength $bad_orient]} {
  fail orientation "[llength $bad_orient] macros turned otherwise: [lrange $bad_orient 0 3]"
} else {
  pass orientation "[llength $macro_insts] macros in R0 or MY"
}
if {[llength $bad_halo]} {
  fail halo "[llength $bad_halo] macros without a $target(halo) um halo: [lrange $bad_halo 0 3]"
} else {
  pass halo "every macro has a $target(halo) um halo"
}

# Macro row: seven tall macros along the north edge, staging macros south
set tall {}
set short {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $macros(line_sets) 0]} {
    lappend tall [list $inst [um [$box xMin]] [um [$box yMax]] [um [$box yMin]]]
  } elseif {$master eq [lindex $macros(spill) 0]} {
    lappend short [list $inst [um [$box xMin]] [um [$box yMin]]]
  }
}
set tall [lsort -real -index 1 $tall]
set north [lmap entry $tall {expr {$core_y1 - [lindex $entry 2] <= $target(halo) ? $entry : [continue]}}]
set row_bottom [tcl::mathfunc::min $core_y1 {*}[lmap entry $north {lindex $entry 3}]]
set expected_orients {MY R0 MY R0 R0 MY R0}
set row_orients [lmap entry $tall {[lindex $entry 0] getOrient}]
if {[llength $tall] != 7 || [llength $north] != 7 || $row_orients ne $expected_orients} {
  fail "macro row" "[llength $north] of [llength $tall] tall macros at the north edge, turned $row_orients"
} else {
  pass "macro row" "seven macros along the north edge, turned $row_orients"
}
set south_limit [expr {$core_y0 + $macros(stage_lift) + $target(halo)}]
set south [lmap entry $short {expr {[lindex $entry 2] <= $south_limit ? $entry : [continue]}}]
set west [lmap entry $south {expr {[lindex $entry 1] < $center_x ? [[lindex $entry 0] getName] : [continue]}}]
set east [lmap entry $south {expr {[lindex $entry 1] >= $center_x ? [[lindex $entry 0] getName] : [continue]}}]
if {[llength $south] != 4 || [llength [lsearch -all -glob $west *spill*]] != 2 || [llength [lsearch -all -glob $east *refill*]] != 2} {
  fail "staging macros" "spill pair west $west, refill pair east $east"
} else {
  pass "staging macros" "spill pair west of center, refill pair east, at the south edge"
}

# Keep-outs: no cell but taps in a macro halo
set intruders 0
set margin [expr {round($target(halo) * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_insts {
    set keep [[$macro getBBox] getBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
        && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "keep-out" "$intruders cells inside macro halos"
} else {
  pass "keep-out" "no cell inside a macro halo"
}

# Pins: edge and layer by interface
set edge_tolerance 0.5
set staging_x [lmap entry $south {lindex $entry 1}]
set rules {
  {s_axis_*} left {}
  {m_axis_*} right {}
  {m_axi_aw* m_axi_w* m_axi_b*} bottom west
  {m_axi_ar* m_axi_r*} bottom east
  {clk_* rst_*} top middle
  {ring_* scan_* test_mode} top {}
}
set misplaced {}
set wrong_layer {}
set axi_x {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x < $edge_tolerance ? "left" : $x > $die_x1 - $edge_tolerance ? "right"
    : $y < $edge_tolerance ? "bottom" : $y > $die_y1 - $edge_tolerance ? "top" : "inside"}]
  foreach {patterns side part} $rules {
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set ok [expr {$edge eq $side}]
    if {$part eq "west" && $x > $center_x || $part eq "east" && $x < $center_x} {
      set ok 0
    }
    if {$part eq "middle" && abs($x - $center_x) > $pins(clock_span)} {
      set ok 0
    }
    if {$side in {left right} && $y > $row_bottom} {
      set ok 0
    }
    if {[string match m_axi_* $name]} {
      lappend axi_x $x
    }
    if {!$ok} {
      lappend misplaced "$name $edge"
    }
    break
  }
  foreach layer $layers {
    if {$layer ni $target(pin_layers)} {
      lappend wrong_layer "$name $layer"
    }
  }
}
if {[llength $misplaced]} {
  fail pins "[llength $misplaced] pins off their interface's side: [lrange $misplaced 0 3]"
} else {
  pass pins "[llength [$block getBTerms]] pins on their interface's side"
}
if {[llength $wrong_layer]} {
  fail "pin layers" "[llength $wrong_layer] pins off $target(pin_layers): [lrange $wrong_layer 0 3]"
} else {
  pass "pin layers" "pins on $target(pin_layers) only"
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne $target(supply_layers)} {
  fail "supply pins" "on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}], not $target(supply_layers)"
} else {
  pass "supply pins" "on $supply_layers"
}
if {[llength $axi_x] && [llength $staging_x]
    && ([tcl::mathfunc::min {*}$staging_x] < [tcl::mathfunc::min {*}$axi_x]
        || [tcl::mathfunc::max {*}$staging_x] > [tcl::mathfunc::max {*}$axi_x])} {
  fail "staging macros" "outside the span of the AXI pins"
}

# Routing layers of the settings: signals and clocks up to M7
foreach {kind range} [list signal $routing(signal_layers) clock $routing(clock_layers)] {
  regexp {M(\d+)-M(\d+)} $range -> low high
  if {$low < 1 || $high > $target(top_layer)} {
    fail "routing layers" "$kind layers $range reach above M$target(top_layer)"
  } else {
    pass "routing layers" "$kind layers $range"
  }
}

# Find the clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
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
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# The scan loads of a net, through buffers and inverters: scan inputs,
# lockup latches and scan outputs
proc scan_loads {net} {
  global scan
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
    if {[string match $scan(flops) $master] && $pin eq "SI" || $master eq $scan(lockup) && $pin eq "D"} {
      lappend found $inst
    } elseif {$pin eq "A" && [$iterm isInputSignal] && [$inst findITerm Y] ne "NULL"
              && [llength [$inst getITerms]] <= 4 && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Scan chains: trace each from scan_in to scan_out through scan flops and
# lockup latches, with a latch wherever the chain changes clock tree
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan(flops) [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
set lengths {}
set broken {}
set unlatched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set tree ""
  set latched 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [scan_loads $net]
    if {$next eq [list "scan_out\[$index\]"]} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [string match scan_out* $next]} {
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq $scan(lockup)} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set inst_tree [clock_port [$inst findITerm CLK]]
    if {$tree ne "" && $inst_tree ne $tree && !$latched} {
      incr unlatched
    }
    set tree $inst_tree
    set latched 0
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken "scan_in\[$index\]"
  }
  lappend lengths $length
  incr traced $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set text "[llength $lengths] chains hold $traced of $scan_flops scan flops, the longest $longest"
if {[llength $broken] || $traced != $scan_flops || $longest > $target(chain_limit) || $scan_flops == 0} {
  fail "scan chains" "$text, [llength $broken] broken: [lrange $broken 0 3]"
} elseif {$longest > $target(chain_plan)} {
  pass "scan chains" "$text, above the planned $target(chain_plan)"
} else {
  pass "scan chains" $text
}
if {$unlatched} {
  fail "lockup latches" "$unlatched changes of clock tree without a lockup latch"
} else {
  pass "lockup latches" "a lockup latch at each change of clock tree"
}

# Verdict
if {$failures} {
  puts "check floorplan: $failures checks failed"
  exit 1
}
puts "check floorplan: all checks passed"
