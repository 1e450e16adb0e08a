# Slacks between clk_isp and clk_mem

set design $::env(DESIGN)
set failures 0

# Check the inputs; a missing one fails at once
foreach name {NETLIST SPEF SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "crossing slacks: FAIL missing input $name, which is not set"
    exit 1
  }
}
foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file readable $file]} {
    puts "crossing slacks: FAIL missing input $file"
    exit 1
  }
}

# Read both corners as scenes of the functional mode
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(FAST_LIBS) {
  if {$lib ni $::env(SLOW_LIBS)} {
    read_liberty $lib
  }
}
read_verilog $::env(NETLIST)
link_design $design
set ::clock_tree_built 1
define_scene slow -liberty $::env(SLOW_LIBS)
define_scene fast -liberty $::env(FAST_LIBS)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Find the worst slack of each crossing, check and corner, between
# registers. Scan paths are left out, since shift runs all three trees from
# one clock.
set rows {}
foreach {from to} {clk_isp clk_mem clk_mem clk_isp} {
  foreach check {setup hold} {
    foreach scene {slow fast} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
      set found ""
      foreach path $paths {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port] && [get_property $pin name] ne "SI"} {
          set found $path
          break
        }
      }
      if {$found eq ""} {
        puts "crossing slacks: FAIL no $check path between registers from $from to $to at $scene"
        incr failures
        continue
      }
      set slack [get_property $found slack]
      set end [get_full_name [get_property $found endpoint]]
      set slacks($from,$to,$check,$scene) $slack
      puts [format "crossing slacks: %-8s to %-8s %-5s %-4s %+8.1f ps at %s" $from $to $check $scene $slack $end]
    }
  }
}
if {$failures} {
  puts "crossing slacks: FAIL, $failures crossings not timed"
  exit 1
}

# A late clk_mem takes hold slack from clk_isp to clk_mem and setup slack the
# other way, an early one the reverse
foreach {offset pairs} {
  late  {clk_isp,clk_mem,hold clk_mem,clk_isp,setup}
  early {clk_isp,clk_mem,setup clk_mem,clk_isp,hold}
} {
  foreach scenes {{slow fast} {slow}} {
    set limit ""
    foreach pair $pairs {
      foreach scene $scenes {
        set slack $slacks($pair,$scene)
        if {$limit eq "" || $slack < $limit} {
          set limit $slack
          set by "[join [split $pair ,] { }] $scene"
        }
      }
    }
    set label [expr {[llength $scenes] == 2 ? "both corners" : "slow corner alone"}]
    puts [format "crossing slacks: %-5s offset limit %6.1f ps, %-17s set by %s" $offset $limit $label $by]
    if {$limit < 0} {
      incr failures
    }
  }
}
if {$failures} {
  puts "crossing slacks: FAIL, a crossing has negative slack"
  exit 1
}
puts "crossing slacks: PASS"
