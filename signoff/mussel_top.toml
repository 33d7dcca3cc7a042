include = "signoff/mussel_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mussel_top/synth/synth.v"
def = "build/mussel_top/final/6_final.def"
gds = "build/mussel_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mussel_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mussel_top_shift.sdc"]

[[macro]]
name = "mussel_core"
lef = "build/mussel_core/views/mussel_core.lef"
gds = "build/mussel_core/final/6_final.gds"
lib = { slow = "build/mussel_core/views/mussel_core_slow.lib", typical = "build/mussel_core/views/mussel_core_typical.lib", fast = "build/mussel_core/views/mussel_core_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "ram_1r1w_128x64"
lef = "macros/ram_1r1w_128x64.lef"
lib = { slow = "macros/ram_1r1w_128x64.lib", typical = "macros/ram_1r1w_128x64.lib", fast = "macros/ram_1r1w_128x64.lib" }
model = ["macros/ram_1r1w_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronizers on clk and hclk"
