related_clocks = [["clk", "cfg_clk"]]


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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp"]
reason = "Every write completes with OKAY: unmapped addresses and read-only fields ignore writes, as the interface specifies."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32-bit words, so the byte offset within a word is ignored, as the interface specifies."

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

[power]
mode = "func"
# points on the M9 straps at the 50 um bump pitch, as in the grid analysis of flow/pdn.tcl
sources.VDD = [["M9", 4.160, 25.0], ["M9", 4.160, 75.0], ["M9", 4.160, 125.0], ["M9", 4.160, 175.0], ["M9", 4.160, 225.0], ["M9", 4.160, 275.0], ["M9", 4.160, 325.0], ["M9", 14.960, 25.0], ["M9", 14.960, 75.0], ["M9", 14.960, 125.0], ["M9", 14.960, 175.0], ["M9", 14.960, 225.0], ["M9", 14.960, 275.0], ["M9", 14.960, 325.0], ["M9", 25.760, 25.0], ["M9", 25.760, 75.0], ["M9", 25.760, 125.0], ["M9", 25.760, 175.0], ["M9", 25.760, 225.0], ["M9", 25.760, 275.0], ["M9", 25.760, 325.0], ["M9", 36.560, 25.0], ["M9", 36.560, 75.0], ["M9", 36.560, 125.0], ["M9", 36.560, 175.0], ["M9", 36.560, 225.0], ["M9", 36.560, 275.0], ["M9", 36.560, 325.0], ["M9", 47.360, 25.0], ["M9", 47.360, 75.0], ["M9", 47.360, 125.0], ["M9", 47.360, 175.0], ["M9", 47.360, 225.0], ["M9", 47.360, 275.0], ["M9", 47.360, 325.0], ["M9", 58.160, 25.0], ["M9", 58.160, 75.0], ["M9", 58.160, 125.0], ["M9", 58.160, 175.0], ["M9", 58.160, 225.0], ["M9", 58.160, 275.0], ["M9", 58.160, 325.0]]
sources.VSS = [["M9", 9.560, 25.0], ["M9", 9.560, 75.0], ["M9", 9.560, 125.0], ["M9", 9.560, 175.0], ["M9", 9.560, 225.0], ["M9", 9.560, 275.0], ["M9", 9.560, 325.0], ["M9", 20.360, 25.0], ["M9", 20.360, 75.0], ["M9", 20.360, 125.0], ["M9", 20.360, 175.0], ["M9", 20.360, 225.0], ["M9", 20.360, 275.0], ["M9", 20.360, 325.0], ["M9", 31.160, 25.0], ["M9", 31.160, 75.0], ["M9", 31.160, 125.0], ["M9", 31.160, 175.0], ["M9", 31.160, 225.0], ["M9", 31.160, 275.0], ["M9", 31.160, 325.0], ["M9", 41.960, 25.0], ["M9", 41.960, 75.0], ["M9", 41.960, 125.0], ["M9", 41.960, 175.0], ["M9", 41.960, 225.0], ["M9", 41.960, 275.0], ["M9", 41.960, 325.0], ["M9", 52.760, 25.0], ["M9", 52.760, 75.0], ["M9", 52.760, 125.0], ["M9", 52.760, 175.0], ["M9", 52.760, 225.0], ["M9", 52.760, 275.0], ["M9", 52.760, 325.0], ["M9", 63.560, 25.0], ["M9", 63.560, 75.0], ["M9", 63.560, 125.0], ["M9", 63.560, 175.0], ["M9", 63.560, 225.0], ["M9", 63.560, 275.0], ["M9", 63.560, 325.0]]

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 70.308
max = 70.308

[[goal]]
figure = "die_height_um"
min = 351.54
max = 351.54

[[goal]]
figure = "core_width_um"
min = 65.988
max = 65.988

[[goal]]
figure = "core_height_um"
min = 347.22
max = 347.22

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches, transparent while the launching clock is low, join the scan chains where a chain changes clock branch. They lie only on scan paths; in func the scan enable is held low and their output reaches no register's data."
