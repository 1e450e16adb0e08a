# Final layout, netlist, parasitics and constraints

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

# Read the layout after the ECO, timed in both modes at both corners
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

# Write the layout and the netlist, fillers left out of the netlist
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out_dir/$design.v
puts "finish: wrote $out_dir/$design.def"

# Write the constraints of each mode as resolved on the trees
write_sdc -mode func $out_dir/${design}_func.sdc
write_sdc -mode shift $out_dir/${design}_shift.sdc
free_scan_enable

# Extract the wires. The kit has one set of rules, so the same
# parasitics serve the slow and the fast corner.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$design.spef

# Report the final timing in both modes at both corners
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    set worst($delay) [tcl::mathfunc::min {*}[lmap path \
      [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {get_property $path slack}]]
  }
  puts [format "finish: %s worst setup %.1f ps, worst hold %.1f ps" $scene $worst(max) $worst(min)]
}
report_tns -max
report_tns -min
puts "finish: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 1 -format end > $out_dir/hold.rpt
