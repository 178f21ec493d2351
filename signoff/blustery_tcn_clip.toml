# Blustery-TCN release 1.1 sign-off configuration

include = "signoff/blustery_tcn.limits.toml"
name = "blustery_tcn-clip"
design = "eco/design.json"
patience = 4

[vars]
flow = "build/eco/flow"
database = "6_final"
base = "build/flow"

# The netlist of the patched RTL, so that equivalence proves the ECO against it
[files]
synth = "$flow/1_synth.v"
odb = "$flow/$database.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/blustery_tcn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/blustery_tcn_shift.sdc"]

# The ECO keeps release 1.0's pins, outline and cells in place
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

# ECO goals, from doc/plan.rst
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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

# Resets and the register handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port feeds only its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses the synchronizers, and the tester holds both reset ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_regport.core_ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_in", "u_regport.address_in", "u_regport.write_data_in", "u_regport.read_data_hold"]
reason = "held stable while the synchronized request or acknowledge that enables their capture is high"

# Scan lockup latches where the last chain passes between the clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds scan data for half a cycle where the last chain passes from the clk tree to the reg_clk tree and back"
