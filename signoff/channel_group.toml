# Channel group partition

include = ["signoff/channel_group.limits.toml", "signoff/channel_group.common.toml"]
design = "designs/channel_group.json"

# the flow's build folder, as make's B gives it (signoff run -D build=...)
[vars]
build = "build"

[files]
synth = "$build/channel_group/synth.v"
odb = "$build/channel_group/final.odb"
gds = "$build/channel_group/final.gds"
