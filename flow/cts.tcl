# Clock trees and timing repair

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

# Read the detailed placement, timed in functional mode at both corners
read_db $::env(STAGE_INPUT)
read_sdc -mode func constraints/func.sdc
free_scan_enable
define_scene slow -mode func -liberty $::env(SLOW_LIBS)
define_scene fast -mode func -liberty $::env(FAST_LIBS)
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
estimate_parasitics -placement
set block [ord::get_db_block]

# Drive each gate's flops from a stronger gate. A gate of the weakest size
# with up to 32 flops behind it set the trees' latest pins: on one placement
# the clk_isp registers ran to 376.6 ps with ICGx1 and to 324.1 ps with ICGx3.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr upsized
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock tree: $upsized clock gates sized up to ICGx3"

# Take the macros' clock pins off their nets, so that the tree builder
# does not put them on a macro tree of their own. Pins on one net with one
# pin name form a group: a set's pair, a staging pair or the index.
set macro_cells [get_cells -hier -filter "ref_name =~ fake*"]
set groups {}
set roots {}
set clocks {}
foreach pin [get_pins -of_objects $macro_cells -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set key [list [[$iterm getNet] getName] [[$iterm getMTerm] getName]]
  dict set roots $key [$iterm getNet]
  dict set clocks $key [get_name [get_property $pin clocks]]
  dict lappend groups $key $iterm
  $iterm disconnect
}
puts "clock tree: [dict size $groups] groups of macro clock pins taken off the tree"

# Build the trees from strong LVT buffers. Aim the leaves at a slew of 50 ps
# at the slow corner rather than the libraries' 37.5 ps, which cut the leaves
# into 1,099 small clusters, paths of 7 to 8 cells and registers up to 362.6
# ps late on one placement (298 to 332 ps with the 50 ps aim). Sign-off's
# limit on clock pins is 60 ps at the typical corner.
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list [lrange $clock_buffers 2 end] \
  -max_skew 50 -max_slew 50 -apply_ndr half
estimate_parasitics -placement

# Earliest, mean and latest arrival at the registers of one clock, at the
# slow corner, macros left out
proc register_arrivals {clock} {
  set cells [get_cells [all_registers -clock $clock -edge_triggered -cells] -filter "ref_name !~ fake*"]
  set arrivals [lmap pin [get_pins -of_objects $cells -filter "is_clock"] {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
proc mean_arrival {clock} {
  lindex [register_arrivals $clock] 1
}

# Delay a clock at its root, one buffer at a time beside its port, until
# its registers meet those of clk_isp
proc delay_root {clock target} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] found port_x port_y
  set count 0
  while {$target - [mean_arrival $clock] > 8.0} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0 - 4.0}]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s mean %.1f ps after %d root buffers" $clock [mean_arrival $clock] $count]
}

# Balance clk_mem to clk_isp for their timed crossings, and clk_ring too,
# because scan shift runs one clock through all three trees
set mean(clk_isp) [mean_arrival clk_isp]
puts [format "clock tree: clk_isp mean %.1f ps" $mean(clk_isp)]
delay_root clk_mem $mean(clk_isp)
delay_root clk_ring $mean(clk_isp)
set mean(clk_mem) [mean_arrival clk_mem]

# Arrival and place of the driver of a clock net, the port for the root
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[$net getBTerms] getFirstPinLocation] found x y
    return [list 0.0 $x $y]
  }
  lassign [[$driver getInst] getLocation] x y
  list [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] $x $y
}

# Feed a branch's head buffer from a net, beside its driver, and return
# the arrival at a pin of the branch
proc feed_head {head_inst net pin} {
  lassign [net_driver $net] arrival x y
  set input [$head_inst findITerm A]
  $input disconnect
  $input connect $net
  $head_inst setLocation $x $y
  estimate_parasitics -placement
  get_property $pin arrival_max_rise
}

# Hang each group of macro clock pins on the tree by a branch of its own:
# a head buffer beside the feeding driver, which keeps the long wire off
# weak drivers such as the clock gates, and a tail buffer beside the pins.
# The feeding net is chosen below the old net, so that a gated macro stays
# gated, by the branch's delay as measured, in up to four passes. Pads and
# the size of the last buffer then trim the arrival.
proc hang_macro_clocks {name iterms root_net target} {
  # Find the nets of the tree below the old net, each with the one above
  set nets [list $root_net]
  set parents [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set child [[$inst findITerm Y] getNet]
        lappend nets $child
        dict set parents $child $net
      }
    }
  }

  # Find the middle of the pins
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $iterms]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $iterms]}]
  }

  # Build the branch on the old net for a start
  foreach iterm $iterms {
    $iterm connect $root_net
  }
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set pin [lindex $pins 0]
  set tail [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_tail -net_name ${name}_tail]
  set head [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [get_full_name $tail]/A] \
    -location [list $x $y] -buffer_name ${name}_head -net_name ${name}_head]
  set head_inst [sta::sta_to_db_inst $head]

  # Feed the head from the net that meets the target best. A net tried
  # before counts by its measured arrival, the others by the branch's
  # delay as last measured and 0.2 ps for each micron between its ends.
  set branch_delay 60.0
  set tried [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set best_error 1e9
    foreach net $nets {
      lassign [net_driver $net] arrival driver_x driver_y
      set distance [expr {abs($driver_x / 1000.0 - $x) + abs($driver_y / 1000.0 - $y)}]
      if {[dict exists $tried $net]} {
        set error [expr {abs([dict get $tried $net] - $target)}]
      } else {
        set error [expr {abs($arrival + $branch_delay + 0.2 * $distance - $target)}]
      }
      if {$error < $best_error} {
        lassign [list $net $error $arrival $distance] best best_error best_arrival best_distance
      }
    }
    if {[dict exists $tried $best]} {
      break
    }
    set arrival [feed_head $head_inst $best $pin]
    dict set tried $best $arrival
    if {abs($arrival - $target) < 8.0} {
      break
    }
    set branch_delay [expr {$arrival - $best_arrival - 0.2 * $best_distance}]
  }

  # Keep the latest net tried that is not late. Where every one was late,
  # go up the tree from the earliest until the branch is early.
  set best {}
  set earliest {}
  dict for {net arrival} $tried {
    if {$arrival < $target + 8.0 && ($best eq {} || $arrival > [dict get $tried $best])} {
      set best $net
    }
    if {$earliest eq {} || $arrival < [dict get $tried $earliest]} {
      set earliest $net
    }
  }
  if {$best eq {}} {
    set best $earliest
    while {[dict get $tried $best] >= $target + 8.0 && [dict exists $parents $best]} {
      set best [dict get $parents $best]
      dict set tried $best [feed_head $head_inst $best $pin]
    }
  }
  set arrival [feed_head $head_inst $best $pin]

  # Pad the branch beside the pins while it is early, as where the tree
  # has no level near the target
  set buffers [list $head $tail]
  while {$target - $arrival > 8.0 && [llength $buffers] < 12} {
    lappend buffers [insert_buffer -net [[[$head_inst findITerm Y] getNet] getName] \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] -buffer_name ${name}_pad -net_name ${name}_pad]
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
  }

  # Size the last pad, or the head, for the closest arrival
  set knob [expr {[llength $buffers] > 2 ? [lindex $buffers end] : $head}]
  set best_size [get_property $knob ref_name]
  set best_error [expr {abs($arrival - $target)}]
  foreach size $::clock_buffers {
    replace_cell $knob $size
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell $knob $best_size
  estimate_parasitics -placement
  set arrival [get_property $pin arrival_max_rise]
  puts [format "clock tree: %s fed from %s with %d pads, %.1f ps for a target of %.1f ps" \
    $name [$best getName] [expr {[llength $buffers] - 2}] $arrival $target]
  set_dont_touch $buffers
  return $buffers
}

# Hang the macro groups ahead of the mean of their clock
set macro_buffers {}
dict for {key iterms} $groups {
  set clock [dict get $clocks $key]
  set name [string map {. _ \\ {} [ {} ] {}} [[[lindex $iterms 0] getInst] getName]]_[lindex $key 1]
  set lead $cts(macro_lead)
  if {[string match fakeregfile* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set lead $cts(stage_lead)
  }
  lappend macro_buffers {*}[hang_macro_clocks $name $iterms [dict get $roots $key] \
    [expr {$mean($clock) - $lead}]]
}
estimate_parasitics -placement

# Report the macro clock arrivals against their clock's mean
foreach pin [get_pins -of_objects $macro_cells -filter "is_clock"] {
  set clock [get_name [get_property $pin clocks]]
  puts [format "clock tree: %s at %.1f ps, %.1f ps ahead of %s" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {$mean($clock) - [get_property $pin arrival_max_rise]}] $clock]
}

# Time the trees as built in both modes, with the port budgets on the
# registers' mean arrival, and keep the clock buffers off the data paths
set_dont_use $clock_buffers
set ::clock_tree_built 1
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc -mode shift constraints/shift.sdc
set_mode func
read_sdc -mode func constraints/func.sdc
free_scan_enable
estimate_parasitics -placement

# Repair slew, setup and hold in both modes at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
buffer_bare_ports "clock tree" cts

# Count the hold buffers against the standard cells, taps left out
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "clock tree: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Legalize the tree and the repairs
detailed_placement
check_placement
global_connect

# Report the trees and timing in both modes at both corners
estimate_parasitics -placement
foreach clock {clk_isp clk_mem clk_ring} {
  lassign [register_arrivals $clock] earliest middle latest
  puts [format "clock tree: %s registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock $earliest $latest $middle [expr {$latest - $earliest}]]
}
report_clock_latency -scenes {slow fast} > $out_dir/latency.rpt
report_clock_skew -scenes {slow fast} > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/timing.rpt
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    set worst($delay) [tcl::mathfunc::min {*}[lmap path \
      [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {get_property $path slack}]]
  }
  puts [format "clock tree: %s worst setup %.1f ps, worst hold %.1f ps" $scene $worst(max) $worst(min)]
}
report_tns -max
report_tns -min

# Report the read paths of the set and index macros at the slow corner
set read_macros [get_cells -hier -filter "ref_name == fakeram_256x128"]
set read_slacks {}
foreach pin [get_pins -of_objects $read_macros -filter "is_clock"] {
  set path [lindex [find_timing_paths -from $pin -scenes slow -path_delay max -group_path_count 1] 0]
  lappend read_slacks [get_property $path slack]
  puts [format "clock tree: read paths from %s worst setup %.1f ps to %s" [get_full_name $pin] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "clock tree: read paths worst setup %.1f ps" [tcl::mathfunc::min {*}$read_slacks]]

# Check the lead of every set and index macro, now that repair and
# legalization have moved the tree
set off_lead 0
foreach pin [get_pins -of_objects $read_macros -filter "is_clock"] {
  set clock [get_name [get_property $pin clocks]]
  set lead [expr {[mean_arrival $clock] - [get_property $pin arrival_max_rise]}]
  if {abs($lead - $cts(macro_lead)) > $cts(macro_lead_tolerance)} {
    set verdict FAIL
    incr off_lead
  } else {
    set verdict PASS
  }
  puts [format "clock tree: %s %s %.1f ps ahead of the %s mean, for %.0f +/- %.0f ps" $verdict \
    [get_full_name $pin] $lead $clock $cts(macro_lead) $cts(macro_lead_tolerance)]
}
if {$off_lead > 0} {
  error "clock tree: $off_lead set and index macro clocks off their lead"
}

# Save the trees
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "clock tree: wrote $out_dir/$design.def"
