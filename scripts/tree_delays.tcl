# Clock tree delays

set design $::env(DESIGN)
set failures 0
proc failure {text} {
  global failures
  puts "tree delays: FAIL $text"
  incr failures
}

# Check the inputs; a missing one fails at once
set corners {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
foreach name [concat NETLIST SPEF [dict values $corners]] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tree delays: FAIL missing input $name, which is not set"
    exit 1
  }
}
set libs [lsort -unique [concat {*}[lmap name [dict values $corners] {set ::env($name)}]]]
foreach file [concat $::env(NETLIST) $::env(SPEF) $libs] {
  if {![file readable $file]} {
    puts "tree delays: FAIL missing input $file"
    exit 1
  }
}
puts "tree delays: netlist $::env(NETLIST)"
puts "tree delays: parasitics $::env(SPEF)"

# Read the three corners as scenes of the functional mode
set read {}
foreach lib [concat $::env(SLOW_LIBS) $::env(TYPICAL_LIBS) $::env(FAST_LIBS)] {
  if {$lib ni $read} {
    read_liberty $lib
    lappend read $lib
  }
}
read_verilog $::env(NETLIST)
link_design $design
set ::clock_tree_built 1
dict for {scene name} $corners {
  define_scene $scene -liberty $::env($name)
}
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Read the latest arrival of the rising clock edge at a pin. The pin
# property arrival_max_rise holds the worst scene whatever set_scene says,
# so each scene is read from report_arrival instead.
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set pattern "\\($clock \\^\\) r \[^:\\s\]+:(\\S+)"
  if {[regexp $pattern $text -> late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

# Find the clock pins of the macros
set macro_pins {}
foreach macro [get_cells -hierarchical -filter is_memory] {
  foreach pin [get_pins -of_objects $macro -filter is_clock] {
    dict set macro_pins [get_full_name $pin] $pin
  }
}

# Find the clock pins of each clock: flops, lockup latches and macros
set timed {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
    if {![get_property [get_property $pin instance] is_memory]} {
      lappend registers $pin
      dict set timed [get_full_name $pin] $clock
    }
  }
  set latches [all_registers -clock_pins -level_sensitive -clock [get_clocks $clock]]
  set macros {}
  dict for {name pin} $macro_pins {
    if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
      dict set macros $name $pin
      dict set timed $name $clock
    }
  }
  if {![llength $registers]} {
    failure "$clock reaches no register"
    continue
  }
  puts [format "tree delays: %-8s %d register clock pins, %d lockup latches, %d macro clock pins" \
    $clock [llength $registers] [llength $latches] [dict size $macros]]

  # Average the flops at each corner, and find the earliest and latest at SS
  foreach scene [dict keys $corners] {
    set sum 0.0
    set count 0
    set unread {}
    foreach pin $registers {
      set time [arrival $pin $clock $scene]
      if {$time eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      set sum [expr {$sum + $time}]
      incr count
      if {$scene ne "SS"} {
        continue
      }
      if {$count == 1 || $time < $earliest} {
        set earliest $time
        set earliest_pin [get_full_name $pin]
      }
      if {$count == 1 || $time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      failure "$clock has no arrival at $scene"
      continue
    }
    if {[llength $unread]} {
      failure "$clock has [llength $unread] register clock pins without an arrival at $scene, such as [lindex $unread 0]"
    }
    set mean($clock,$scene) [expr {$sum / $count}]
    puts [format "tree delays: %-8s mean %-2s %6.1f ps over %d registers" $clock $scene $mean($clock,$scene) $count]
  }
  if {![info exists mean($clock,SS)]} {
    continue
  }
  puts [format "tree delays: %-8s earliest SS %6.1f ps at %s" $clock $earliest $earliest_pin]
  puts [format "tree delays: %-8s latest   SS %6.1f ps at %s" $clock $latest $latest_pin]

  # Lockup latches sit on the launching tree of the scan chain and work in
  # shift only, so they are reported but left out of the mean.
  set times {}
  foreach pin $latches {
    set time [arrival $pin $clock SS]
    if {$time eq ""} {
      failure "$clock lockup latch [get_full_name $pin] has no arrival at SS"
      continue
    }
    lappend times $time
  }
  if {[llength $times]} {
    puts [format "tree delays: %-8s lockup latches SS %.1f to %.1f ps, left out of the mean" \
      $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # Measure the lead of each macro clock pin on the mean at SS
  foreach name [lsort [dict keys $macros]] {
    set time [arrival [dict get $macros $name] $clock SS]
    if {$time eq ""} {
      failure "$clock macro pin $name has no arrival at SS"
      continue
    }
    puts [format "tree delays: %-8s macro SS %6.1f ps, lead %5.1f ps at %s" \
      $clock $time [expr {$mean($clock,SS) - $time}] $name]
  }
}

# Check that every flop and macro clock pin was counted under a clock
set missed {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {![dict exists $timed $name] && ![get_property [get_property $pin instance] is_memory]} {
    lappend missed $name
  }
}
foreach name [dict keys $macro_pins] {
  if {![dict exists $timed $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  failure "[llength $missed] clock pins under no clock's rising edge, such as [lindex $missed 0]"
}

puts "tree delays: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
