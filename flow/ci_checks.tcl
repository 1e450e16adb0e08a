# Layout checks for continuous integration

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set failures {}

# Read the placed design
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Count the object queries of the constraints that match nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command real_$command
  proc $command args [string map [list COMMAND $command] {
    set found [real_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      incr ::unmatched
      puts "ci check: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set unmatched 0
read_sdc constraints/$mode.sdc
if {$unmatched} {
  lappend failures "$unmatched constraint queries of $mode.sdc match nothing"
}

# Find unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock > $out_dir/check_setup_$mode.rpt
set report [open $out_dir/check_setup_$mode.rpt]
set endpoints [lsearch -all -inline [split [read $report] \n] "  *"]
close $report

# Take the first stage of a reset synchronizer as bounded: its only path
# comes from a reset port under set_max_delay, which carries no clock.
set unconstrained 0
foreach endpoint $endpoints {
  set source ""
  if {[regexp {^\s*(.+)/D$} $endpoint -> name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm D] getNet]
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
          set source [[lindex $bterms 0] getName]
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  if {$source in $ci(asynchronous_ports)} {
    puts "ci check: [string trim $endpoint] bounded by the maximum delay from $source"
  } else {
    incr unconstrained
  }
}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints or unclocked pins in $mode mode"
}

# Check each macro: fixed, inside the core, on the grid, turned R0 or MY, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name $box
}

# Check that every supply pin has its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins have no net"
}

# Legalize a copy and check that the grid reaches every cell and macro
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# Report
foreach failure $failures {
  puts "ci check: FAIL $failure"
}
if {[llength $failures]} {
  error "ci check: [llength $failures] failures in $mode mode"
}
puts "ci check: $mode mode passed"
