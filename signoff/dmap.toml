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

# The slot shift leaves the south edge's top slot without a partner: its select is tied low and its response is not read.
[[allow]]
what = "constant_output"
names = ["ahbs_hsel[2]"]
reason = "select slot k from the north leaves south as slot k - 1, so the south edge's slot 2 has no source and is tied low"

[[allow]]
what = "unread_input"
names = ["ahbs_hrdata[64]", "ahbs_hrdata[65]", "ahbs_hrdata[66]", "ahbs_hrdata[67]", "ahbs_hrdata[68]", "ahbs_hrdata[69]", "ahbs_hrdata[70]", "ahbs_hrdata[71]", "ahbs_hrdata[72]", "ahbs_hrdata[73]", "ahbs_hrdata[74]", "ahbs_hrdata[75]", "ahbs_hrdata[76]", "ahbs_hrdata[77]", "ahbs_hrdata[78]", "ahbs_hrdata[79]", "ahbs_hrdata[80]", "ahbs_hrdata[81]", "ahbs_hrdata[82]", "ahbs_hrdata[83]", "ahbs_hrdata[84]", "ahbs_hrdata[85]", "ahbs_hrdata[86]", "ahbs_hrdata[87]", "ahbs_hrdata[88]", "ahbs_hrdata[89]", "ahbs_hrdata[90]", "ahbs_hrdata[91]", "ahbs_hrdata[92]", "ahbs_hrdata[93]", "ahbs_hrdata[94]", "ahbs_hrdata[95]", "ahbs_hreadyout[2]", "ahbs_hresp[2]"]
reason = "a response of slot k from the south leaves north as slot k + 1, and there is no north slot 3 for the south edge's slot 2"

# commit and counter handshakes and the status bits, each bit through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.commit_req", "u_crossing.commit_ack", "u_crossing.count_req", "u_crossing.count_ack", "u_crossing.sticky", "u_table.table_err", "u_table.table_valid"]
reason = "four-phase request and acknowledge, and status levels that are sampled by software, each bit through its own synchronizer; of the two verdict bits, a take clears the one that is set and the end of the table check, 18 clk_core cycles later, sets one, so no edge changes both, and the acknowledge rises only after the check has ended, so the verdict crosses ahead of COMMIT_DONE"

# data held by the sender while the handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.offered_table", "u_regs.offered_nru"]
to = ["u_table.ru_table", "u_table.nru"]
reason = "the offered table is held while the commit request is up, and the core copies it when it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.count_held"]
to = ["u_crossing.fab_count"]
reason = "the count is held while the counter acknowledge is up, and the fab side loads it on the synchronized acknowledge"
