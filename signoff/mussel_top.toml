include = ["signoff/mussel_top.limits.toml", "signoff/mussel_top_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mussel_top/synth/synth.v"
def = "build/mussel_top/final/6_final.def"
gds = "build/mussel_top/final/6_final.gds"
