include = ["signoff/mussel_top.limits.toml", "signoff/mussel_top_design.toml"]
design = "build/eco/design.json"
patience = 4

# the top after its metal-only ECO: writes to read-only registers get the
# ERROR response (eco/rtl.patch, doc/plan.rst, Metal-only changes)
[files]
synth = "build/eco/synth/synth.v"
def = "build/mussel_top_eco/final/6_final.def"
gds = "build/mussel_top_eco/final/6_final.gds"

[frozen]
start = "build/mussel_top/final/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
# the layers that must stay as in the base: the cells' contacts and all above M5
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the ECO may touch M1 to M5 and V1 to V4 only: it routes on M2 to M5, because the base layout routes some of the nets it must change on M5 (hresp's D net on the release layout), M1 takes the via enclosures on the spares' and flops' pins, and V1 to V4 join them; every layer above M5 stays as in the base, and the rerouted nets are the only ones whose M5 shapes may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nine port signals, three old and three new D nets, nine nets between
# spares and the tie nets of two spare groups
[[goal]]
figure = "nets_rerouted"
max = 26
