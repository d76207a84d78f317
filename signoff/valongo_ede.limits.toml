kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "timestamp*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[goal]]
figure = "bench_estimate_cycles"
max = 16000

# outline fixed at RTL freeze: 70.308 x 351.540 um, from 52% utilization at start
[[goal]]
figure = "die_area_um2"
max = 24716.1
