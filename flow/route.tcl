# Global and detailed routing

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

# Read the clock trees, timed in both modes at both corners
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

# Keep M5 off the column of each macro's M4 edge pins. Where an M5 track
# runs right over the pins, the router drops vias on them and runs M5 along
# the column, shorting the pins next to it.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - 60}] [$box yMin] [expr {$edge + 60}] [$box yMax]
}

# Route globally, which stops on any overflow
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
buffer_bare_ports route route
detailed_placement
global_route -end_incremental
check_placement

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Fill the rows with fillers of each threshold, and no decap cells,
# because decap cells laid after routing can break the spacing to wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Save the routed design before extraction, which drops the router's patches
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "route: wrote $out_dir/$design.def"

# Extract and report timing in both modes at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$design.spef
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    set worst($delay) [tcl::mathfunc::min {*}[lmap path \
      [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {get_property $path slack}]]
  }
  puts [format "route: %s worst setup %.1f ps, worst hold %.1f ps" $scene $worst(max) $worst(min)]
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/timing.rpt
