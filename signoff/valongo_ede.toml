include = ["signoff/valongo_ede.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/valongo_ede/1_synth.v"
def = "build/valongo_ede/7_final.def"
gds = "build/valongo_ede/7_final.gds"
