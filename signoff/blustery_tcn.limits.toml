# Blustery-TCN sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 cells, as a ceiling of twice that
cells = 100000

[timing]
max_delay_ns = 1.0

# core and register clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PCM and hop signals, next to the audio subsystem
[[timing.port]]
name = ["pcm_*", "hop_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register port, far from the configuration fabric
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# macro power for static IR analysis
[power]
macro_mw = { fakeram7_256x256 = 9.0, fakeram_256x64 = 3.0 }

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full hop of 3,072 MAC cycles with the 16 lanes of the first synthesis, plus 400
[[goal]]
figure = "bench_latency_cycles"
max = 3472

[[goal]]
figure = "bench_hop_cycles"
max = 3472

# outline fixed at RTL freeze from 56% utilization at 4:5, die 201.744 x 250.560 um
[[goal]]
figure = "die_area_um2"
max = 50549
