# Detailed placement and timing repair

source flow/settings.tcl
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Read the global placement
read_db $::env(STAGE_INPUT)
read_sdc constraints/func.sdc

# Free the scan enable, so that repair sees the shift paths and the scan
# enable gets its buffer tree
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout and legalize
buffer_ports
repair_design
detailed_placement

# Repair setup and legalize again
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement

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
