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
