# the top's modes, macros, scan, crossings, ports and power, shared by the
# base layout and its metal-only ECO

# the workload whose activity gives power and drop: the power virus at limit 8,
# or its limit-4 twin with -D workload=workload4
[vars]
workload = "workload"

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
reason = "the core reset is asserted asynchronously and released through two-stage synchronizers on clk and hclk; shift holds it released"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_link.request", "u_register_block.acknowledge"]
reason = "request and acknowledge of the four-phase configuration handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.transfer_fallback", "u_register_block.transfer_limit", "u_register_block.transfer_seed", "u_register_block.transfer_threshold"]
reason = "the transfer register is loaded only while the acknowledge is low and held until the request falls; the core domain takes it when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_link.snapshot_iterations", "u_config_link.snapshot_framing", "u_config_link.snapshot_frames", "u_config_link.snapshot_failed"]
reason = "the counter snapshot is loaded only when the core domain raises its request and held until the acknowledge is seen; the register block takes it when its synchronized request rises"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers and the protection signals are ignored, as the interface specification states; htrans[1] alone tells an active transfer"

# ports that the limits leave open: clocks and resets, scan in both modes, and the functional ports in shift
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.517]
output_ns = [0.0, 0.517]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
mode = "func"
workload = "test=$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
