include = "signoff/mussel_core.limits.toml"
design = "designs/mussel_core.json"
patience = 3

# the workload whose activity gives power and drop: the power virus at limit 8,
# or its limit-4 twin with -D workload=workload4
[vars]
workload = "workload"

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

# the partition's port budget: 941 ps less 28 ps uncertainty and 100 ps of skew across the hierarchy, shared equally, leaves 507 ps outside each port (doc/plan.rst, Timing budgets)
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.507]
output_ns = [0.0, 0.507]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
mode = "func"
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
