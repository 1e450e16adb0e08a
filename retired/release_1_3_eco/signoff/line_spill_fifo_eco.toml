# Line-spill FIFO engine, release 1.3: PEAK_BACKLOG as a functional ECO on release 1.2
include = "signoff/line_spill_fifo_eco.limits.toml"
name = "line_spill_fifo_eco"
design = "build/peak_eco/design.json"
patience = 4

[files]
synth = "build/peak_eco/synth/line_spill_fifo.v"
def = "build/peak_eco/final/line_spill_fifo.def"
gds = "build/peak_eco/final/line_spill_fifo.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own macro models: the kit's 256x128 model ORs writes and its register file model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Scan outputs of the clk_ring chains in functional mode, taken before the
# entries below. A chain can end on any ring-side flop, a configuration or a
# ring-node register depending on the stitch, and every pattern must match, so
# one pattern takes the unit prefix of both
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries no data in functional mode; the last flop of each clk_ring chain drives its port, which the functional SDC times against clk_isp"

# Request and acknowledge toggles between clk_ring and clk_isp, and the ring
# reset seen by the engine, each through a two-flop sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cmd_req", "u_config.cmd_ack", "u_config.snap_req", "u_config.snap_ack", "u_ring_reset.stage2"]
reason = "toggles and a level, each into a two-flop synchronizer of its receiving clock"

# Commands and snapshots held stable while their request toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_config.cmd_*", "u_config.snap_*"]
reason = "held data, sampled only after the synchronized request toggle has arrived"

# The ring reset's test-mode bypass in the netlist
[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
to = ["u_config.*", "u_ring.*"]
modes = ["func"]
reason = "with test_mode held at 0 these flops see only the synchronized ring reset; synthesis maps the bypass multiplexer with a consensus term, so the port stays in the cone structurally while adding nothing to its function"

# Reset ports in functional mode, each into its own domain's synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_isp_n", "rst_mem_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted and released through two-flop synchronizers; every other flop resets synchronously"

# Scan shift: test_mode makes every synchronized reset follow its port
[[crossing]]
scheme = "other"
from = ["rst_isp_n", "rst_mem_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the resets are held inactive while the chains shift on one clock"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on the launching tree at each change of clock tree in a chain, transparent while that clock is low"

# Response bits the manager does not need
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "m_axi_rlast"]
reason = "an error is any response with bit 1 set (SLVERR or DECERR), so bit 0 is not needed; read beats are counted from ARLEN, so RLAST is not needed"

# The ECO starts from the final layout of release 1.2 and keeps its cells,
# pins, outline and clock trees
[frozen]
start = "build/final/line_spill_fifo.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_config.peak_backlog*", "u_config.backlog_*", "u_config.snap_backlog*",
  # Removed cells, written by scripts/eco_except.py from the ECO stage's list
  "_117972_",
  "_117995_",
  "_117997_",
  "_117998_",
  "_117999_",
  "_118001_",
  "_118002_",
  "_118003_",
  "_118004_",
  "_118030_",
  "_118031_",
  "_118038_",
  "_118041_",
  "_118047_",
  "_118050_",
  "_118062_",
  "_118066_",
  "_118067_",
  "_118068_",
  "_118069_",
  "_118070_",
  "_118077_",
  "_118078_",
  "_118079_",
  "_118080_",
  "_118081_",
  "_118082_",
  "_118085_",
  "_118086_",
  "_118087_",
  "_118088_",
  "_118089_",
  "_118090_",
  "_118092_",
  "_118093_",
  "_118094_",
  "_118095_",
  "_118096_",
  "_118097_",
  "_118098_",
  "_118099_",
  "_118100_",
  "_118101_",
  "_118102_",
  "_118103_",
  "_118104_",
  "_118105_",
  "_118106_",
  "_118107_",
  "_118108_",
  "_118109_",
  "_118110_",
  "_118111_",
  "_118112_",
  "_118113_",
  "_118114_",
  "_118115_",
  "_118116_",
  "_118117_",
  "_118118_",
  "_118119_",
  "_118120_",
  "_118121_",
  "_118122_",
  "_118123_",
  "_118124_",
  "_118125_",
  "_118126_",
  "_118127_",
  "_118128_",
  "_118129_",
  "_118130_",
  "_118131_",
  "_118132_",
  "_118133_",
  "_118134_",
  "_118458_",
  "_130667_",
  "_135028_",
  "_135029_",
  "_135138_",
  "_135139_",
  "_135143_",
  "_135144_",
  "_135145_",
  "_135146_",
  "_135149_",
  "_135150_",
  "_135151_",
  "_135155_",
  "_135156_",
  "_135157_",
  "_135159_",
  "_135160_",
  "_135161_",
  "_135162_",
  "_135164_",
  "_135165_",
  "_135166_",
  "_135167_",
  "_135168_",
  "_135169_",
  "_135170_",
  "_135171_",
  "_135172_",
  "_147356_",
  "_147358_",
  "_147435_",
  "_154600_",
  "_154601_",
  "_154602_",
  "_154603_",
  # End of the removed cells
]
reason = "the 72 new registers of PEAK_BACKLOG join the clk_isp and clk_ring trees at leaves of existing registers, and the gates of the old ring-word cones that drive nothing after the patch are swept"

# The ECO's own targets, derived in the specification from the patch's size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "nets_rerouted"
max = 2750
