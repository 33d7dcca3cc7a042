include = "signoff/mussel_core.limits.toml"
design = "designs/mussel_core.json"
patience = 3

[files]
synth = "build/mussel_core/synth/synth.v"
def = "build/mussel_core/final/6_final.def"
gds = "build/mussel_core/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mussel_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mussel_core_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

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
