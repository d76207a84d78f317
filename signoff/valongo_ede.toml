include = "signoff/valongo_ede.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/valongo_ede/1_synth.v"
def = "build/valongo_ede/7_final.def"
gds = "build/valongo_ede/7_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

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
reason = "Scan flops are swapped in and stitched into chains after the floorplan, so only the layout has them."

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each raw reset clears only the two synchronizer flops of its reset_sync, which release it on their own clock."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In shift the scan muxes join the plain flops behind each reset synchronizer to their chains. The raw resets still reach only the synchronizer flops, which stay off the chains."

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 4

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 4

[[timing.port]]
name = "est_*"
output_ns = [0.0, 0.355]
load_ff = 4

[[timing.port]]
name = "timestamp*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axil_*"
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]
load_ff = 18

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.98]
load_ff = 18

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 18

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
