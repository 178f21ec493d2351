# Blustery-TCN sign-off configuration

include = "signoff/blustery_tcn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/blustery_tcn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/blustery_tcn_shift.sdc"]

# Plain-write models, since the kit's models OR each write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Power from the sustained workload, after weight loading
[power]
workload = "test=workload"
from_ns = "load_end_ns"
