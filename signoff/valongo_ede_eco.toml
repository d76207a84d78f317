include = ["signoff/valongo_ede.limits.toml", "signoff/block.toml"]
design = "design.json"
name = "valongo_ede_eco"

[files]
synth = "build/valongo_ede/1_synth.v"
def = "build/valongo_ede_eco/8_leakage.def"
gds = "build/valongo_ede_eco/8_leakage.gds"

[frozen]
start = "build/valongo_ede/7_final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "Leakage recovery only swaps low-Vt cells to their regular-Vt twins of the same footprint, in place, outside the clock tree."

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
