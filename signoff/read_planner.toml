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

# Supply bumps, 16 um pads on a 40 um grid with VDD and VSS alternating, ten across and five up. Each
# pad lands on the M9 strap of its supply under it, taken at three points along the pad.
[power]
sources.VDD = [
  ["M9", 26.4, 13.36], ["M9", 26.4, 19.36], ["M9", 26.4, 25.36],
  ["M9", 26.4, 93.36], ["M9", 26.4, 99.36], ["M9", 26.4, 105.36],
  ["M9", 26.4, 173.36], ["M9", 26.4, 179.36], ["M9", 26.4, 185.36],
  ["M9", 66.4, 53.36], ["M9", 66.4, 59.36], ["M9", 66.4, 65.36],
  ["M9", 66.4, 133.36], ["M9", 66.4, 139.36], ["M9", 66.4, 145.36],
  ["M9", 106.4, 13.36], ["M9", 106.4, 19.36], ["M9", 106.4, 25.36],
  ["M9", 106.4, 93.36], ["M9", 106.4, 99.36], ["M9", 106.4, 105.36],
  ["M9", 106.4, 173.36], ["M9", 106.4, 179.36], ["M9", 106.4, 185.36],
  ["M9", 146.4, 53.36], ["M9", 146.4, 59.36], ["M9", 146.4, 65.36],
  ["M9", 146.4, 133.36], ["M9", 146.4, 139.36], ["M9", 146.4, 145.36],
  ["M9", 186.4, 13.36], ["M9", 186.4, 19.36], ["M9", 186.4, 25.36],
  ["M9", 186.4, 93.36], ["M9", 186.4, 99.36], ["M9", 186.4, 105.36],
  ["M9", 186.4, 173.36], ["M9", 186.4, 179.36], ["M9", 186.4, 185.36],
  ["M9", 226.4, 53.36], ["M9", 226.4, 59.36], ["M9", 226.4, 65.36],
  ["M9", 226.4, 133.36], ["M9", 226.4, 139.36], ["M9", 226.4, 145.36],
  ["M9", 266.4, 13.36], ["M9", 266.4, 19.36], ["M9", 266.4, 25.36],
  ["M9", 266.4, 93.36], ["M9", 266.4, 99.36], ["M9", 266.4, 105.36],
  ["M9", 266.4, 173.36], ["M9", 266.4, 179.36], ["M9", 266.4, 185.36],
  ["M9", 306.4, 53.36], ["M9", 306.4, 59.36], ["M9", 306.4, 65.36],
  ["M9", 306.4, 133.36], ["M9", 306.4, 139.36], ["M9", 306.4, 145.36],
  ["M9", 346.4, 13.36], ["M9", 346.4, 19.36], ["M9", 346.4, 25.36],
  ["M9", 346.4, 93.36], ["M9", 346.4, 99.36], ["M9", 346.4, 105.36],
  ["M9", 346.4, 173.36], ["M9", 346.4, 179.36], ["M9", 346.4, 185.36],
  ["M9", 386.4, 53.36], ["M9", 386.4, 59.36], ["M9", 386.4, 65.36],
  ["M9", 386.4, 133.36], ["M9", 386.4, 139.36], ["M9", 386.4, 145.36],
]
sources.VSS = [
  ["M9", 25.0, 53.36], ["M9", 25.0, 59.36], ["M9", 25.0, 65.36],
  ["M9", 25.0, 133.36], ["M9", 25.0, 139.36], ["M9", 25.0, 145.36],
  ["M9", 65.0, 13.36], ["M9", 65.0, 19.36], ["M9", 65.0, 25.36],
  ["M9", 65.0, 93.36], ["M9", 65.0, 99.36], ["M9", 65.0, 105.36],
  ["M9", 65.0, 173.36], ["M9", 65.0, 179.36], ["M9", 65.0, 185.36],
  ["M9", 105.0, 53.36], ["M9", 105.0, 59.36], ["M9", 105.0, 65.36],
  ["M9", 105.0, 133.36], ["M9", 105.0, 139.36], ["M9", 105.0, 145.36],
  ["M9", 145.0, 13.36], ["M9", 145.0, 19.36], ["M9", 145.0, 25.36],
  ["M9", 145.0, 93.36], ["M9", 145.0, 99.36], ["M9", 145.0, 105.36],
  ["M9", 145.0, 173.36], ["M9", 145.0, 179.36], ["M9", 145.0, 185.36],
  ["M9", 185.0, 53.36], ["M9", 185.0, 59.36], ["M9", 185.0, 65.36],
  ["M9", 185.0, 133.36], ["M9", 185.0, 139.36], ["M9", 185.0, 145.36],
  ["M9", 225.0, 13.36], ["M9", 225.0, 19.36], ["M9", 225.0, 25.36],
  ["M9", 225.0, 93.36], ["M9", 225.0, 99.36], ["M9", 225.0, 105.36],
  ["M9", 225.0, 173.36], ["M9", 225.0, 179.36], ["M9", 225.0, 185.36],
  ["M9", 265.0, 53.36], ["M9", 265.0, 59.36], ["M9", 265.0, 65.36],
  ["M9", 265.0, 133.36], ["M9", 265.0, 139.36], ["M9", 265.0, 145.36],
  ["M9", 305.0, 13.36], ["M9", 305.0, 19.36], ["M9", 305.0, 25.36],
  ["M9", 305.0, 93.36], ["M9", 305.0, 99.36], ["M9", 305.0, 105.36],
  ["M9", 305.0, 173.36], ["M9", 305.0, 179.36], ["M9", 305.0, 185.36],
  ["M9", 345.0, 53.36], ["M9", 345.0, 59.36], ["M9", 345.0, 65.36],
  ["M9", 345.0, 133.36], ["M9", 345.0, 139.36], ["M9", 345.0, 145.36],
  ["M9", 385.0, 13.36], ["M9", 385.0, 19.36], ["M9", 385.0, 25.36],
  ["M9", 385.0, 93.36], ["M9", 385.0, 99.36], ["M9", 385.0, 105.36],
  ["M9", 385.0, 173.36], ["M9", 385.0, 179.36], ["M9", 385.0, 185.36],
]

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
