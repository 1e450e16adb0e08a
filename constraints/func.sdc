# Functional mode constraints (ps, fF)

# clk_isp
create_clock -name clk_isp -period 943 [get_ports clk_isp]
set_clock_uncertainty -setup 28 [get_clocks clk_isp]
set_clock_uncertainty -hold 8 [get_clocks clk_isp]

# clk_mem, clk_isp divided by two outside the block. Its rising edges align
# with clk_isp, so the paths between the two are timed as they stand.
create_clock -name clk_mem -period 1886 [get_ports clk_mem]
set_clock_uncertainty -setup 57 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Time the trees once they exist
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk_ring comes from another source with no phase relation to the ISP PLL,
# so it is declared asynchronous. -allow_paths keeps its crossings timed by
# the bounds below instead of cutting them.
set_clock_groups -asynchronous -allow_paths -name ring_async \
  -group [get_clocks clk_ring] -group [get_clocks {clk_isp clk_mem}]

# Ring crossings pass two-flop synchronizers or data held under a
# synchronized request, so only their settling time matters. Bound it to one
# clk_isp period, without clock latency.
set_max_delay 943 -ignore_clock_latency \
  -from [get_clocks clk_ring] -to [get_clocks {clk_isp clk_mem}]
set_max_delay 943 -ignore_clock_latency \
  -from [get_clocks {clk_isp clk_mem}] -to [get_clocks clk_ring]

# Hold has no meaning between unrelated clocks, because the synchronizers
# take any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_isp clk_mem}]
set_false_path -hold -from [get_clocks {clk_isp clk_mem}] -to [get_clocks clk_ring]

# Derate cells and nets by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Hold the scan enable off, because functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

# Drive every input from the neighbor's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# West ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set ingress_out [get_ports s_axis_tready]
set_load 4 $ingress_out

# East egress stream
set egress_in [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_load 4 $egress_out

# South AXI manager
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_load 10 $axi_out

# North register ring
set ring_in [get_ports {ring_in[*] ring_in_valid}]
set ring_out [get_ports {ring_out[*] ring_out_valid}]
set_load 5 $ring_out

# North test ports
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_load 5 $test_out

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Stream budgets against clk_isp
set isp_outside [at_mean_arrival clk_isp]
set_input_delay {*}$isp_outside -max 377 [concat $ingress_in $egress_in]
set_input_delay {*}$isp_outside -min 0 [concat $ingress_in $egress_in]
set_output_delay {*}$isp_outside -max 377 [concat $ingress_out $egress_out]
set_output_delay {*}$isp_outside -min 0 [concat $ingress_out $egress_out]

# Test ports against clk_isp
set_input_delay {*}$isp_outside -max 377 $test_in
set_input_delay {*}$isp_outside -min 0 $test_in
set_output_delay {*}$isp_outside -max 377 $test_out
set_output_delay {*}$isp_outside -min 0 $test_out

# AXI budgets against clk_mem
set mem_outside [at_mean_arrival clk_mem]
set_input_delay {*}$mem_outside -max 1040 $axi_in
set_input_delay {*}$mem_outside -min 0 $axi_in
set_output_delay {*}$mem_outside -max 1040 $axi_out
set_output_delay {*}$mem_outside -min 0 $axi_out

# Ring budgets against clk_ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 5000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# The reset ports are asynchronous and are sampled by the reset
# synchronizers, so they get a settling bound instead of a port budget: one
# period of the clock of their own domain.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_isp_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports rst_mem_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]

# Hold from the reset ports is left to the synchronizers, as for any
# asynchronous input.
set_false_path -hold -from [get_ports {rst_isp_n rst_mem_n rst_ring_n}]
