# Layout settings by stage

# Floorplan
set floorplan(utilization) 54.0
set floorplan(aspect) 1.4

# Outline fixed at RTL freeze: the core that 54% and 1.4:1 gave for the
# synthesized area with scan flops of the frozen RTL (sign-off run 07)
set floorplan(frozen_core) {245.322 174.960}
set floorplan(core_margin) 2.16
set floorplan(site) asap7sc7p5t
set floorplan(row_height) 0.270
set floorplan(site_width) 0.054

# Macro row along the north edge
set macros(halo) 2.0
set macros(set_channel) 12.0
set macros(clock_gap) 20.0
set macros(back_gap_min) 4.0
set macros(line_sets) {fakeram_256x128 *u_store*}
set macros(index) {fakeram_256x128 *}
set macros(spill) {fakeregfile_128x64 *spill*}
set macros(refill) {fakeregfile_128x64 *refill*}

# Staging macros along the south edge
set macros(stage_channel) 12.0
set macros(stage_center_gap) 30.0
set macros(stage_lift) 5.4
set macros(mouth_depth) 8.0
set macros(mouth_apron) 4.0

# Pins
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(axi_margin) 10.0
set pins(clock_span) 8.0
set pins(ring_span) 60.0
set pins(side_margin) 4.0

# Taps
set taps(master) TAPCELL_ASAP7_75t_R
set taps(distance) 25.0

# Routing
set routing(signal_layers) M2-M7
set routing(clock_layers) M5-M7
set routing(clock_wire_layer) M5

# Power grid, straps as width, spacing, pitch and offset in um
set power(rail_width) 0.018
set power(m5) {0.216 0.096 10.8 1.0}
set power(m6) {0.288 0.096 10.8 2.0}
set power(m7) {0.544 0.256 10.8 4.0}
set power(m8) {1.600 1.000 10.8 6.0}
set power(m9) {1.600 1.000 21.6 8.0}
set power(macro_m5) {0.216 0.096 5.4 1.0}
set power(m6_m7_cut_pitch) 0.078
set power(m8_m9_cut_pitch) 0.114

# Scan
set scan(twins) {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan(flops) SDFH*
set scan(lockup) DLLx1_ASAP7_75t_L
set scan(max_chain) 280

# Reset synchronizers stay plain flops, outside the chains
set scan(plain) {u_resets.u_isp_port.stage* u_resets.u_mem_port.stage* u_ring_reset.stage*}

# Cells: LVT flops and clock buffers, RVT and SLVT logic, no flop without a
# scan twin, and not the weakest sizes
set cells(dont_use) {*_ASAP7_75t_L DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R
  DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
set cells(use) {SDFH*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L DLLx1_ASAP7_75t_L TAPCELL_ASAP7_75t_L}

# Placement
set place(density) 0.62
set place(setup_margin) 0.0

# Clock trees, in ps. The set and index macros lead the mean arrival of
# their registers by this much, within the tolerance after repair.
set cts(macro_lead) 30.0
set cts(macro_lead_tolerance) 10.0
# The staging macros are hung at the mean of their clock. Their branches
# leave the tree high up, and the extracted wires bring them about 25 ps
# earlier than the estimate, which with a lead pushed clk_isp skew past 80 ps.
set cts(stage_lead) 0.0

# ECO after routing, in ps. The flow and sign-off both count the SDC's
# 8 ps hold uncertainty, and sign-off has read hold up to 0.2 ps below the
# flow. The hold margin covers that many times over, and it also repairs
# the shift ports, which can end routing within a picosecond of 0.
set eco(setup_margin) 0.0
set eco(hold_margin) 5.0

# CI checks: inputs bounded by set_max_delay alone, with no clock
set ci(asynchronous_ports) {rst_isp_n rst_mem_n rst_ring_n}
