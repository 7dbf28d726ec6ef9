# dmap: the block's implementation settings

include = "signoff/dmap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/dmap/results/1_synth.v"
odb = "build/flow/dmap/results/6_final.odb"
gds = "build/flow/dmap/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the ports only"

# asynchronous core reset, synchronized on both edges in the core and asserted at once on the fab side
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n reaches only the first stage of the core's reset synchronizer and the clears of the fab side's reset synchronizer"
