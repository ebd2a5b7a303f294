# Read planner top level

include = "signoff/read_planner.limits.toml"
design = "design.json"

# the flow's build folder, as make's B gives it (signoff run -D build=...)
[vars]
build = "build"

[files]
synth = "$build/read_planner/synth.v"
odb = "$build/read_planner/final.odb"
gds = "$build/read_planner/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/read_planner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/read_planner.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# hardened partition
[[macro]]
name = "channel_group"
lef = "$build/channel_group/views/channel_group.lef"
gds = "$build/channel_group/final.gds"
lib = { slow = "$build/channel_group/views/channel_group_SS.lib", typical = "$build/channel_group/views/channel_group_TT.lib", fast = "$build/channel_group/views/channel_group_FF.lib" }
report = "$build/signoff/channel_group/report.json"

# reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, taken by the two-flop reset synchronizer"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

# scan data in functional mode, half the period on each side like the partition's ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the tester drives the reset past the synchronizer in shift mode
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
