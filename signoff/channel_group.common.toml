# Channel group partition, settings of both revisions

[[mode]]
name = "func"
sdc = ["constraints/channel_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the top's tag tables, for the top-level testbench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

# request, credit and completion ports, half the period on each side
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_*"
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# reset from the top's stage 3 register
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# channel ports, the top's budgets and 20 ps of wire to the north edge
[[timing.port]]
name = "ch*"
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.660]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# constant channel bits
[[allow]]
what = "constant_output"
names = [
  "ch0_rd_data[12]",
  "ch1_rd_data[12]",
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
]
reason = "bit 12 of a die read is the channel within the group, fixed for each channel port, and bits 63 to 53 are reserved and driven to zero"

# reserved completion bits
[[allow]]
what = "unread_input"
names = [
  "ch0_cpl_data[25]",
  "ch0_cpl_data[26]",
  "ch0_cpl_data[27]",
  "ch0_cpl_data[28]",
  "ch0_cpl_data[29]",
  "ch0_cpl_data[30]",
  "ch0_cpl_data[31]",
  "ch1_cpl_data[25]",
  "ch1_cpl_data[26]",
  "ch1_cpl_data[27]",
  "ch1_cpl_data[28]",
  "ch1_cpl_data[29]",
  "ch1_cpl_data[30]",
  "ch1_cpl_data[31]",
]
reason = "bits 31 to 25 of a completion are reserved and ignored"

# reserved bits of the words to and from the top
[[allow]]
what = "constant_output"
names = [
  "rsp_data[26]",
  "rsp_data[27]",
  "rsp_data[28]",
  "rsp_data[29]",
  "rsp_data[30]",
  "rsp_data[31]",
]
reason = "bits 31 to 26 of the completion word passed to the top are unused and driven to zero"

[[allow]]
what = "unread_input"
names = [
  "req_data[53]",
  "req_data[54]",
  "req_data[55]",
  "req_data[56]",
  "req_data[57]",
  "req_data[58]",
  "req_data[59]",
  "req_data[60]",
  "req_data[61]",
  "req_data[62]",
  "req_data[63]",
]
reason = "bits 63 to 53 of the die read passed from the top are reserved"

# test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from the top's synchronizer, so it has no bypass for test_mode to select; the pin stays so that every level has the plan's test ports"
