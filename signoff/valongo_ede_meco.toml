include = ["signoff/valongo_ede.limits.toml", "signoff/block.toml"]
design = "eco/design.json"
name = "valongo_ede_meco"

[files]
synth = "build/valongo_ede_meco/1_synth.v"
def = "build/valongo_ede_meco/9_meco.def"
gds = "build/valongo_ede_meco/9_meco.gds"

[frozen]
start = "build/valongo_ede_eco/8_leakage.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "SLIP is a metal-only change: spare cells of release 1.1 are wired to the logic that they join, and only the nets of the change are routed, on M2 to M5."

# faults of the new logic, on the patched copy
[[fault]]
name = "slip_stuck_low"
build = "patch -p1 -d build/valongo_ede_meco/src < eco/faults/slip_stuck_low.patch"
fails = "bench"

[[fault]]
name = "slip_stuck_high"
build = "patch -p1 -d build/valongo_ede_meco/src < eco/faults/slip_stuck_high.patch"
fails = "bench"

[[fault]]
name = "reference_every_capture"
build = "patch -p1 -d build/valongo_ede_meco/src < eco/faults/reference_every_capture.patch"
fails = "bench"

[[fault]]
name = "slip_kept_across_start"
build = "patch -p1 -d build/valongo_ede_meco/src < eco/faults/slip_kept_across_start.patch"
fails = "bench"

[[fault]]
name = "slip_beside_errors"
build = "patch -p1 -d build/valongo_ede_meco/src < eco/faults/slip_beside_errors.patch"
fails = "bench"

# hand-off views, committed and written again by make handoff
[[rebuilt]]
committed = "handoff/valongo_ede.lef"
built = "build/handoff/valongo_ede.lef"

[[rebuilt]]
committed = "handoff/valongo_ede_ss.lib"
built = "build/handoff/valongo_ede_ss.lib"

[[rebuilt]]
committed = "handoff/valongo_ede_ff.lib"
built = "build/handoff/valongo_ede_ff.lib"

[[rebuilt]]
committed = "handoff/valongo_ede.sdc"
built = "build/handoff/valongo_ede.sdc"

[[rebuilt]]
committed = "handoff/vt_mix.rpt"
built = "build/handoff/vt_mix.rpt"

[[rebuilt]]
committed = "handoff/manifest.txt"
built = "build/handoff/manifest.txt"
