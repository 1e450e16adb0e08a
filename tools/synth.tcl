# gatesyn synthesis of the flat block

set out_dir $::env(SYNTH_DIR)
set top $::env(DESIGN)
puts "synth: $top into $out_dir with $::env(NUM_THREADS) threads"

# Read the slow corner and the layout views
set_thread_count $::env(NUM_THREADS)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Keep LVT for flops and the clock tree, RVT and SLVT for logic
set_dont_use {*_ASAP7_75t_L}
unset_dont_use {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L}

# Bar flops without a scan twin, scan flops, latches and inferred clock
# gates. Scan flops come in by swap in the layout, and DFFHQx4 has none.
set_dont_use {DFFHQx4_* DFFLQ* DFF*_ASAP7_75t_R SDF* DLL* DHL* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# The kit's smallest sizes are allowed: they take a fifth off the logic,
# and the routed trial left no DRC fault (specification, Area budget)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity, so that
# the RTL comparison of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set_reset_inputs {rst_isp_n rst_mem_n rst_ring_n}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Gate the clock of every register group that shares an enable, at most 32
# bits behind a gate, so that a gate drives its flops without a tree, and
# none behind the line sets' own gates, so that no flop sits behind two
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 -max_bits 32 -not_behind_gates

# Synthesize at high effort, with the inner stages as hints for eqcheck
synthesize -effort high -stages $out_dir/stages

# Write the reports and the netlist
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/$top.v

# Print the main figures
set results [open $out_dir/results.rpt]
foreach line [split [read $results] \n] {
  if {[regexp {^(cells|registers|area) (\S+)} $line -> figure value]} {
    puts "synth: $figure $value"
  }
}
close $results
puts "synth: wrote $out_dir/$top.v"
