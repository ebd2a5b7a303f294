# Channel group partition

include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/channel_group/synth.v"
odb = "build/channel_group/final.odb"
gds = "build/channel_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"
