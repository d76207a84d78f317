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

# release 1.1's database, rebuilt as released: stream, netlist and parasitics
[[rebuilt]]
committed = "handoff/release-1.1/valongo_ede_eco_manifest.txt"
built = "build/valongo_ede_eco/manifest.txt"
