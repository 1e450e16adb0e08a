# Line-spill FIFO engine after its first ECO: the specification's limits, the same as the block's
kind = "block"
kit = "asap7"

# Planned size 50,000 cells, held to twice that
cells = 100000

# clk_mem is clk_isp divided by two, edges aligned
related_clocks = [["clk_isp", "clk_mem"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for analysis (estimates)
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# Scan shift: one 200 MHz clock on all three clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_isp"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# West ingress and east egress streams, abutting stages
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# South AXI4 manager, across a channel to the NoC router
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained line rate: the largest of ingress, egress, spill and refill cycles per line
[[goal]]
figure = "bench_line_cycles"
max = 1024

# Ingress port to egress port with the line store empty, in clk_isp cycles
[[goal]]
figure = "bench_max_passthrough_cycles"
max = 10

# Outline fixed at RTL freeze: die 249.642 x 179.280 um, core at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 44756

# Sustained line rate where compression varies along the line: large segments
# at the start (0 to 3), at the end (12 to 15) and on every fourth (1, 5, 9, 13)
[[goal]]
figure = "bench_uneven_line_cycles"
max = 1024

[[goal]]
figure = "bench_uneven_end_line_cycles"
max = 1024

[[goal]]
figure = "bench_uneven_alt_line_cycles"
max = 1024

# Every line that compresses to 80% of raw or better: the specification's worst
# line at 80%, and full lines after a frame of short lines, as when the line
# width changes between frames
[[goal]]
figure = "bench_worst_line_cycles"
max = 1024

[[goal]]
figure = "bench_after_short_line_cycles"
max = 1024
