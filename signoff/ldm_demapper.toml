include = "signoff/ldm_demapper.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
stages = 2
reason = "each raw reset reaches only the first stage of its own reset_sync; the first two stages are the synchronizer, whose second stage resets the tready and tvalid registers and ring_out_valid (specification, Resets), and the third only delays the reset of the other logic"

[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "handshake.acknowledge", "handshake.configured", "dispatcher.mismatch*"]
reason = "request, acknowledge, configured and the sticky mismatch bits are levels, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["ring.committed_set*"]
reason = "the committed set holds still while the request or the synchronized acknowledge is high, and the core copies it only after the synchronized request"
