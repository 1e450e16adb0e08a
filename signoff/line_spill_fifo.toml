# Line-spill FIFO engine, flat block
include = "signoff/line_spill_fifo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/line_spill_fifo.v"
def = "build/final/line_spill_fifo.def"
gds = "build/final/line_spill_fifo.gds"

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
