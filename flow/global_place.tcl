# Global placement and scan stitch

source flow/settings.tcl
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Read the floorplan
read_db $::env(STAGE_INPUT)
read_sdc constraints/func.sdc

# Free the scan enable
free_scan_enable
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# Place the cells, timing driven and with room for routes
global_placement -timing_driven -routability_driven -density $place(density)

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Report timing as placed
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save the placement
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "global place: wrote $out_dir/$design.def"
