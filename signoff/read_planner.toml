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

# constant die read bits, as in the partition
[[allow]]
what = "constant_output"
names = [
  "ch0_rd_data[12]",
  "ch1_rd_data[12]",
  "ch2_rd_data[12]",
  "ch3_rd_data[12]",
  "ch4_rd_data[12]",
  "ch5_rd_data[12]",
  "ch6_rd_data[12]",
  "ch7_rd_data[12]",
  "ch0_rd_data[53]",
  "ch0_rd_data[54]",
  "ch0_rd_data[55]",
  "ch0_rd_data[56]",
  "ch0_rd_data[57]",
  "ch0_rd_data[58]",
  "ch0_rd_data[59]",
  "ch0_rd_data[60]",
  "ch0_rd_data[61]",
  "ch0_rd_data[62]",
  "ch0_rd_data[63]",
  "ch1_rd_data[53]",
  "ch1_rd_data[54]",
  "ch1_rd_data[55]",
  "ch1_rd_data[56]",
  "ch1_rd_data[57]",
  "ch1_rd_data[58]",
  "ch1_rd_data[59]",
  "ch1_rd_data[60]",
  "ch1_rd_data[61]",
  "ch1_rd_data[62]",
  "ch1_rd_data[63]",
  "ch2_rd_data[53]",
  "ch2_rd_data[54]",
  "ch2_rd_data[55]",
  "ch2_rd_data[56]",
  "ch2_rd_data[57]",
  "ch2_rd_data[58]",
  "ch2_rd_data[59]",
  "ch2_rd_data[60]",
  "ch2_rd_data[61]",
  "ch2_rd_data[62]",
  "ch2_rd_data[63]",
  "ch3_rd_data[53]",
  "ch3_rd_data[54]",
  "ch3_rd_data[55]",
  "ch3_rd_data[56]",
  "ch3_rd_data[57]",
  "ch3_rd_data[58]",
  "ch3_rd_data[59]",
  "ch3_rd_data[60]",
  "ch3_rd_data[61]",
  "ch3_rd_data[62]",
  "ch3_rd_data[63]",
  "ch4_rd_data[53]",
  "ch4_rd_data[54]",
  "ch4_rd_data[55]",
  "ch4_rd_data[56]",
  "ch4_rd_data[57]",
  "ch4_rd_data[58]",
  "ch4_rd_data[59]",
  "ch4_rd_data[60]",
  "ch4_rd_data[61]",
  "ch4_rd_data[62]",
  "ch4_rd_data[63]",
  "ch5_rd_data[53]",
  "ch5_rd_data[54]",
  "ch5_rd_data[55]",
  "ch5_rd_data[56]",
  "ch5_rd_data[57]",
  "ch5_rd_data[58]",
  "ch5_rd_data[59]",
  "ch5_rd_data[60]",
  "ch5_rd_data[61]",
  "ch5_rd_data[62]",
  "ch5_rd_data[63]",
  "ch6_rd_data[53]",
  "ch6_rd_data[54]",
  "ch6_rd_data[55]",
  "ch6_rd_data[56]",
  "ch6_rd_data[57]",
  "ch6_rd_data[58]",
  "ch6_rd_data[59]",
  "ch6_rd_data[60]",
  "ch6_rd_data[61]",
  "ch6_rd_data[62]",
  "ch6_rd_data[63]",
  "ch7_rd_data[53]",
  "ch7_rd_data[54]",
  "ch7_rd_data[55]",
  "ch7_rd_data[56]",
  "ch7_rd_data[57]",
  "ch7_rd_data[58]",
  "ch7_rd_data[59]",
  "ch7_rd_data[60]",
  "ch7_rd_data[61]",
  "ch7_rd_data[62]",
  "ch7_rd_data[63]",
]
reason = "bit 12 of a die read is the channel within its group, fixed for each channel port, and bits 63 to 53 are reserved and driven to zero"

# command bits that no kind of command uses
[[allow]]
what = "unread_input"
names = [
  "cmd_data[2]",
  "cmd_data[3]",
  "cmd_data[4]",
  "cmd_data[5]",
  "cmd_data[6]",
  "cmd_data[7]",
  "cmd_data[13]",
  "cmd_data[14]",
  "cmd_data[15]",
  "cmd_data[54]",
  "cmd_data[55]",
  "cmd_data[85]",
  "cmd_data[86]",
  "cmd_data[87]",
  "cmd_data[88]",
  "cmd_data[89]",
  "cmd_data[90]",
  "cmd_data[91]",
  "cmd_data[92]",
  "cmd_data[93]",
  "cmd_data[94]",
  "cmd_data[95]",
  "cmd_data[96]",
  "cmd_data[97]",
  "cmd_data[98]",
  "cmd_data[99]",
  "cmd_data[100]",
  "cmd_data[101]",
  "cmd_data[102]",
  "cmd_data[103]",
  "cmd_data[104]",
  "cmd_data[105]",
  "cmd_data[106]",
  "cmd_data[107]",
  "cmd_data[108]",
  "cmd_data[109]",
  "cmd_data[110]",
  "cmd_data[111]",
  "cmd_data[112]",
  "cmd_data[113]",
  "cmd_data[114]",
  "cmd_data[115]",
  "cmd_data[116]",
  "cmd_data[117]",
  "cmd_data[118]",
  "cmd_data[119]",
  "cmd_data[120]",
  "cmd_data[121]",
  "cmd_data[122]",
  "cmd_data[123]",
  "cmd_data[124]",
  "cmd_data[125]",
  "cmd_data[126]",
  "cmd_data[127]",
]
reason = "bits 7 to 2, 15 to 13, 55 and 54 and 127 to 96 of a command are unused in every kind, and bits 95 to 85 are the reserved bits of a layout entry, which the layout table does not store"

# reserved release bits
[[allow]]
what = "constant_output"
names = [
  "rel_data[40]",
  "rel_data[41]",
  "rel_data[42]",
  "rel_data[43]",
  "rel_data[44]",
  "rel_data[45]",
  "rel_data[46]",
  "rel_data[47]",
]
reason = "bits 47 to 40 of a release are reserved and driven to zero"
