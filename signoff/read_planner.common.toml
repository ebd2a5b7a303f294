# Read planner top level, settings of both revisions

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
# pad lands on the three M9 straps of its supply under it, each taken at three points along the pad.
# The section is printed by scripts/supply_bumps.py from the bump grid and the top's M9 straps.
[power]
sources.VDD = [
  ["M9", 19.9, 13.36], ["M9", 19.9, 19.36], ["M9", 19.9, 25.36],
  ["M9", 24.9, 13.36], ["M9", 24.9, 19.36], ["M9", 24.9, 25.36],
  ["M9", 29.9, 13.36], ["M9", 29.9, 19.36], ["M9", 29.9, 25.36],
  ["M9", 19.9, 93.36], ["M9", 19.9, 99.36], ["M9", 19.9, 105.36],
  ["M9", 24.9, 93.36], ["M9", 24.9, 99.36], ["M9", 24.9, 105.36],
  ["M9", 29.9, 93.36], ["M9", 29.9, 99.36], ["M9", 29.9, 105.36],
  ["M9", 19.9, 173.36], ["M9", 19.9, 179.36], ["M9", 19.9, 185.36],
  ["M9", 24.9, 173.36], ["M9", 24.9, 179.36], ["M9", 24.9, 185.36],
  ["M9", 29.9, 173.36], ["M9", 29.9, 179.36], ["M9", 29.9, 185.36],
  ["M9", 59.9, 53.36], ["M9", 59.9, 59.36], ["M9", 59.9, 65.36],
  ["M9", 64.9, 53.36], ["M9", 64.9, 59.36], ["M9", 64.9, 65.36],
  ["M9", 69.9, 53.36], ["M9", 69.9, 59.36], ["M9", 69.9, 65.36],
  ["M9", 59.9, 133.36], ["M9", 59.9, 139.36], ["M9", 59.9, 145.36],
  ["M9", 64.9, 133.36], ["M9", 64.9, 139.36], ["M9", 64.9, 145.36],
  ["M9", 69.9, 133.36], ["M9", 69.9, 139.36], ["M9", 69.9, 145.36],
  ["M9", 99.9, 13.36], ["M9", 99.9, 19.36], ["M9", 99.9, 25.36],
  ["M9", 104.9, 13.36], ["M9", 104.9, 19.36], ["M9", 104.9, 25.36],
  ["M9", 109.9, 13.36], ["M9", 109.9, 19.36], ["M9", 109.9, 25.36],
  ["M9", 99.9, 93.36], ["M9", 99.9, 99.36], ["M9", 99.9, 105.36],
  ["M9", 104.9, 93.36], ["M9", 104.9, 99.36], ["M9", 104.9, 105.36],
  ["M9", 109.9, 93.36], ["M9", 109.9, 99.36], ["M9", 109.9, 105.36],
  ["M9", 99.9, 173.36], ["M9", 99.9, 179.36], ["M9", 99.9, 185.36],
  ["M9", 104.9, 173.36], ["M9", 104.9, 179.36], ["M9", 104.9, 185.36],
  ["M9", 109.9, 173.36], ["M9", 109.9, 179.36], ["M9", 109.9, 185.36],
  ["M9", 139.9, 53.36], ["M9", 139.9, 59.36], ["M9", 139.9, 65.36],
  ["M9", 144.9, 53.36], ["M9", 144.9, 59.36], ["M9", 144.9, 65.36],
  ["M9", 149.9, 53.36], ["M9", 149.9, 59.36], ["M9", 149.9, 65.36],
  ["M9", 139.9, 133.36], ["M9", 139.9, 139.36], ["M9", 139.9, 145.36],
  ["M9", 144.9, 133.36], ["M9", 144.9, 139.36], ["M9", 144.9, 145.36],
  ["M9", 149.9, 133.36], ["M9", 149.9, 139.36], ["M9", 149.9, 145.36],
  ["M9", 179.9, 13.36], ["M9", 179.9, 19.36], ["M9", 179.9, 25.36],
  ["M9", 184.9, 13.36], ["M9", 184.9, 19.36], ["M9", 184.9, 25.36],
  ["M9", 189.9, 13.36], ["M9", 189.9, 19.36], ["M9", 189.9, 25.36],
  ["M9", 179.9, 93.36], ["M9", 179.9, 99.36], ["M9", 179.9, 105.36],
  ["M9", 184.9, 93.36], ["M9", 184.9, 99.36], ["M9", 184.9, 105.36],
  ["M9", 189.9, 93.36], ["M9", 189.9, 99.36], ["M9", 189.9, 105.36],
  ["M9", 179.9, 173.36], ["M9", 179.9, 179.36], ["M9", 179.9, 185.36],
  ["M9", 184.9, 173.36], ["M9", 184.9, 179.36], ["M9", 184.9, 185.36],
  ["M9", 189.9, 173.36], ["M9", 189.9, 179.36], ["M9", 189.9, 185.36],
  ["M9", 219.9, 53.36], ["M9", 219.9, 59.36], ["M9", 219.9, 65.36],
  ["M9", 224.9, 53.36], ["M9", 224.9, 59.36], ["M9", 224.9, 65.36],
  ["M9", 229.9, 53.36], ["M9", 229.9, 59.36], ["M9", 229.9, 65.36],
  ["M9", 219.9, 133.36], ["M9", 219.9, 139.36], ["M9", 219.9, 145.36],
  ["M9", 224.9, 133.36], ["M9", 224.9, 139.36], ["M9", 224.9, 145.36],
  ["M9", 229.9, 133.36], ["M9", 229.9, 139.36], ["M9", 229.9, 145.36],
  ["M9", 259.9, 13.36], ["M9", 259.9, 19.36], ["M9", 259.9, 25.36],
  ["M9", 264.9, 13.36], ["M9", 264.9, 19.36], ["M9", 264.9, 25.36],
  ["M9", 269.9, 13.36], ["M9", 269.9, 19.36], ["M9", 269.9, 25.36],
  ["M9", 259.9, 93.36], ["M9", 259.9, 99.36], ["M9", 259.9, 105.36],
  ["M9", 264.9, 93.36], ["M9", 264.9, 99.36], ["M9", 264.9, 105.36],
  ["M9", 269.9, 93.36], ["M9", 269.9, 99.36], ["M9", 269.9, 105.36],
  ["M9", 259.9, 173.36], ["M9", 259.9, 179.36], ["M9", 259.9, 185.36],
  ["M9", 264.9, 173.36], ["M9", 264.9, 179.36], ["M9", 264.9, 185.36],
  ["M9", 269.9, 173.36], ["M9", 269.9, 179.36], ["M9", 269.9, 185.36],
  ["M9", 299.9, 53.36], ["M9", 299.9, 59.36], ["M9", 299.9, 65.36],
  ["M9", 304.9, 53.36], ["M9", 304.9, 59.36], ["M9", 304.9, 65.36],
  ["M9", 309.9, 53.36], ["M9", 309.9, 59.36], ["M9", 309.9, 65.36],
  ["M9", 299.9, 133.36], ["M9", 299.9, 139.36], ["M9", 299.9, 145.36],
  ["M9", 304.9, 133.36], ["M9", 304.9, 139.36], ["M9", 304.9, 145.36],
  ["M9", 309.9, 133.36], ["M9", 309.9, 139.36], ["M9", 309.9, 145.36],
  ["M9", 339.9, 13.36], ["M9", 339.9, 19.36], ["M9", 339.9, 25.36],
  ["M9", 344.9, 13.36], ["M9", 344.9, 19.36], ["M9", 344.9, 25.36],
  ["M9", 349.9, 13.36], ["M9", 349.9, 19.36], ["M9", 349.9, 25.36],
  ["M9", 339.9, 93.36], ["M9", 339.9, 99.36], ["M9", 339.9, 105.36],
  ["M9", 344.9, 93.36], ["M9", 344.9, 99.36], ["M9", 344.9, 105.36],
  ["M9", 349.9, 93.36], ["M9", 349.9, 99.36], ["M9", 349.9, 105.36],
  ["M9", 339.9, 173.36], ["M9", 339.9, 179.36], ["M9", 339.9, 185.36],
  ["M9", 344.9, 173.36], ["M9", 344.9, 179.36], ["M9", 344.9, 185.36],
  ["M9", 349.9, 173.36], ["M9", 349.9, 179.36], ["M9", 349.9, 185.36],
  ["M9", 379.9, 53.36], ["M9", 379.9, 59.36], ["M9", 379.9, 65.36],
  ["M9", 384.9, 53.36], ["M9", 384.9, 59.36], ["M9", 384.9, 65.36],
  ["M9", 389.9, 53.36], ["M9", 389.9, 59.36], ["M9", 389.9, 65.36],
  ["M9", 379.9, 133.36], ["M9", 379.9, 139.36], ["M9", 379.9, 145.36],
  ["M9", 384.9, 133.36], ["M9", 384.9, 139.36], ["M9", 384.9, 145.36],
  ["M9", 389.9, 133.36], ["M9", 389.9, 139.36], ["M9", 389.9, 145.36],
]
sources.VSS = [
  ["M9", 22.5, 53.36], ["M9", 22.5, 59.36], ["M9", 22.5, 65.36],
  ["M9", 27.5, 53.36], ["M9", 27.5, 59.36], ["M9", 27.5, 65.36],
  ["M9", 32.5, 53.36], ["M9", 32.5, 59.36], ["M9", 32.5, 65.36],
  ["M9", 22.5, 133.36], ["M9", 22.5, 139.36], ["M9", 22.5, 145.36],
  ["M9", 27.5, 133.36], ["M9", 27.5, 139.36], ["M9", 27.5, 145.36],
  ["M9", 32.5, 133.36], ["M9", 32.5, 139.36], ["M9", 32.5, 145.36],
  ["M9", 62.5, 13.36], ["M9", 62.5, 19.36], ["M9", 62.5, 25.36],
  ["M9", 67.5, 13.36], ["M9", 67.5, 19.36], ["M9", 67.5, 25.36],
  ["M9", 72.5, 13.36], ["M9", 72.5, 19.36], ["M9", 72.5, 25.36],
  ["M9", 62.5, 93.36], ["M9", 62.5, 99.36], ["M9", 62.5, 105.36],
  ["M9", 67.5, 93.36], ["M9", 67.5, 99.36], ["M9", 67.5, 105.36],
  ["M9", 72.5, 93.36], ["M9", 72.5, 99.36], ["M9", 72.5, 105.36],
  ["M9", 62.5, 173.36], ["M9", 62.5, 179.36], ["M9", 62.5, 185.36],
  ["M9", 67.5, 173.36], ["M9", 67.5, 179.36], ["M9", 67.5, 185.36],
  ["M9", 72.5, 173.36], ["M9", 72.5, 179.36], ["M9", 72.5, 185.36],
  ["M9", 102.5, 53.36], ["M9", 102.5, 59.36], ["M9", 102.5, 65.36],
  ["M9", 107.5, 53.36], ["M9", 107.5, 59.36], ["M9", 107.5, 65.36],
  ["M9", 112.5, 53.36], ["M9", 112.5, 59.36], ["M9", 112.5, 65.36],
  ["M9", 102.5, 133.36], ["M9", 102.5, 139.36], ["M9", 102.5, 145.36],
  ["M9", 107.5, 133.36], ["M9", 107.5, 139.36], ["M9", 107.5, 145.36],
  ["M9", 112.5, 133.36], ["M9", 112.5, 139.36], ["M9", 112.5, 145.36],
  ["M9", 142.5, 13.36], ["M9", 142.5, 19.36], ["M9", 142.5, 25.36],
  ["M9", 147.5, 13.36], ["M9", 147.5, 19.36], ["M9", 147.5, 25.36],
  ["M9", 152.5, 13.36], ["M9", 152.5, 19.36], ["M9", 152.5, 25.36],
  ["M9", 142.5, 93.36], ["M9", 142.5, 99.36], ["M9", 142.5, 105.36],
  ["M9", 147.5, 93.36], ["M9", 147.5, 99.36], ["M9", 147.5, 105.36],
  ["M9", 152.5, 93.36], ["M9", 152.5, 99.36], ["M9", 152.5, 105.36],
  ["M9", 142.5, 173.36], ["M9", 142.5, 179.36], ["M9", 142.5, 185.36],
  ["M9", 147.5, 173.36], ["M9", 147.5, 179.36], ["M9", 147.5, 185.36],
  ["M9", 152.5, 173.36], ["M9", 152.5, 179.36], ["M9", 152.5, 185.36],
  ["M9", 182.5, 53.36], ["M9", 182.5, 59.36], ["M9", 182.5, 65.36],
  ["M9", 187.5, 53.36], ["M9", 187.5, 59.36], ["M9", 187.5, 65.36],
  ["M9", 192.5, 53.36], ["M9", 192.5, 59.36], ["M9", 192.5, 65.36],
  ["M9", 182.5, 133.36], ["M9", 182.5, 139.36], ["M9", 182.5, 145.36],
  ["M9", 187.5, 133.36], ["M9", 187.5, 139.36], ["M9", 187.5, 145.36],
  ["M9", 192.5, 133.36], ["M9", 192.5, 139.36], ["M9", 192.5, 145.36],
  ["M9", 222.5, 13.36], ["M9", 222.5, 19.36], ["M9", 222.5, 25.36],
  ["M9", 227.5, 13.36], ["M9", 227.5, 19.36], ["M9", 227.5, 25.36],
  ["M9", 232.5, 13.36], ["M9", 232.5, 19.36], ["M9", 232.5, 25.36],
  ["M9", 222.5, 93.36], ["M9", 222.5, 99.36], ["M9", 222.5, 105.36],
  ["M9", 227.5, 93.36], ["M9", 227.5, 99.36], ["M9", 227.5, 105.36],
  ["M9", 232.5, 93.36], ["M9", 232.5, 99.36], ["M9", 232.5, 105.36],
  ["M9", 222.5, 173.36], ["M9", 222.5, 179.36], ["M9", 222.5, 185.36],
  ["M9", 227.5, 173.36], ["M9", 227.5, 179.36], ["M9", 227.5, 185.36],
  ["M9", 232.5, 173.36], ["M9", 232.5, 179.36], ["M9", 232.5, 185.36],
  ["M9", 262.5, 53.36], ["M9", 262.5, 59.36], ["M9", 262.5, 65.36],
  ["M9", 267.5, 53.36], ["M9", 267.5, 59.36], ["M9", 267.5, 65.36],
  ["M9", 272.5, 53.36], ["M9", 272.5, 59.36], ["M9", 272.5, 65.36],
  ["M9", 262.5, 133.36], ["M9", 262.5, 139.36], ["M9", 262.5, 145.36],
  ["M9", 267.5, 133.36], ["M9", 267.5, 139.36], ["M9", 267.5, 145.36],
  ["M9", 272.5, 133.36], ["M9", 272.5, 139.36], ["M9", 272.5, 145.36],
  ["M9", 302.5, 13.36], ["M9", 302.5, 19.36], ["M9", 302.5, 25.36],
  ["M9", 307.5, 13.36], ["M9", 307.5, 19.36], ["M9", 307.5, 25.36],
  ["M9", 312.5, 13.36], ["M9", 312.5, 19.36], ["M9", 312.5, 25.36],
  ["M9", 302.5, 93.36], ["M9", 302.5, 99.36], ["M9", 302.5, 105.36],
  ["M9", 307.5, 93.36], ["M9", 307.5, 99.36], ["M9", 307.5, 105.36],
  ["M9", 312.5, 93.36], ["M9", 312.5, 99.36], ["M9", 312.5, 105.36],
  ["M9", 302.5, 173.36], ["M9", 302.5, 179.36], ["M9", 302.5, 185.36],
  ["M9", 307.5, 173.36], ["M9", 307.5, 179.36], ["M9", 307.5, 185.36],
  ["M9", 312.5, 173.36], ["M9", 312.5, 179.36], ["M9", 312.5, 185.36],
  ["M9", 342.5, 53.36], ["M9", 342.5, 59.36], ["M9", 342.5, 65.36],
  ["M9", 347.5, 53.36], ["M9", 347.5, 59.36], ["M9", 347.5, 65.36],
  ["M9", 352.5, 53.36], ["M9", 352.5, 59.36], ["M9", 352.5, 65.36],
  ["M9", 342.5, 133.36], ["M9", 342.5, 139.36], ["M9", 342.5, 145.36],
  ["M9", 347.5, 133.36], ["M9", 347.5, 139.36], ["M9", 347.5, 145.36],
  ["M9", 352.5, 133.36], ["M9", 352.5, 139.36], ["M9", 352.5, 145.36],
  ["M9", 382.5, 13.36], ["M9", 382.5, 19.36], ["M9", 382.5, 25.36],
  ["M9", 387.5, 13.36], ["M9", 387.5, 19.36], ["M9", 387.5, 25.36],
  ["M9", 392.5, 13.36], ["M9", 392.5, 19.36], ["M9", 392.5, 25.36],
  ["M9", 382.5, 93.36], ["M9", 382.5, 99.36], ["M9", 382.5, 105.36],
  ["M9", 387.5, 93.36], ["M9", 387.5, 99.36], ["M9", 387.5, 105.36],
  ["M9", 392.5, 93.36], ["M9", 392.5, 99.36], ["M9", 392.5, 105.36],
  ["M9", 382.5, 173.36], ["M9", 382.5, 179.36], ["M9", 382.5, 185.36],
  ["M9", 387.5, 173.36], ["M9", 387.5, 179.36], ["M9", 387.5, 185.36],
  ["M9", 392.5, 173.36], ["M9", 392.5, 179.36], ["M9", 392.5, 185.36],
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
