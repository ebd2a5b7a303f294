# Channel group partition

include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

# the flow's build folder, as make's B gives it (signoff run -D build=...)
[vars]
build = "build"

[files]
synth = "$build/channel_group/synth.v"
odb = "$build/channel_group/final.odb"
gds = "$build/channel_group/final.gds"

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
