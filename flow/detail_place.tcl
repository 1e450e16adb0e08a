# Detailed placement and timing repair

source flow/settings.tcl
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Read the global placement
read_db $::env(STAGE_INPUT)
read_sdc constraints/func.sdc

# Free the scan enable
free_scan_enable
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# Move each clock gate of a macro pair to the middle of the pair's clock
# pins, at the north end of the set's channel. Left among its registers,
# 70 to 90 um from the pins, the gate's branch alone takes longer than the
# lead that the macros need. Legalization below gives the gate its site.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved_gates {}
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $gate]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2) / double($dbu)}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2) / double($dbu)}]
  lassign [$inst getLocation] old_x old_y
  place_inst -name [$inst getName] -location [list $x $y]
  lappend moved_gates $inst
  puts [format "detailed place: %s moved %.1f um to the clock pins of %d macros" [get_full_name $gate] \
    [expr {abs($x - $old_x / double($dbu)) + abs($y - $old_y / double($dbu))}] [llength $xs]]
}
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout and legalize
buffer_ports
repair_design
detailed_placement

# Repair setup and legalize again
repair_timing -setup -setup_margin $place(setup_margin)

# Buffer again each port that setup repair left bare
buffer_bare_ports "detailed place" place
detailed_placement
check_placement

# Fix the moved gates, because the tree builder otherwise pulls a gate
# back among its registers
foreach inst $moved_gates {
  $inst setPlacementStatus FIRM
}

# Connect the supplies of the new buffers
global_connect

# Report setup slack by clock
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/timing.rpt
foreach clock {clk_isp clk_mem clk_ring} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  puts [format "detailed place: %s worst setup slack %.1f ps" $clock [get_property $path slack]]
}

# Save the placement
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "detailed place: wrote $out_dir/$design.def"
