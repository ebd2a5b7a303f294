# Channel group partition, final revision

include = ["signoff/channel_group.limits.toml", "signoff/channel_group.common.toml"]
design = "$build/src/designs/channel_group.json"

# the final revision's build folder, and the base revision's beside it
[vars]
build = "build/final"
base = "build"

[files]
synth = "$build/channel_group/synth.v"
odb = "$build/channel_group/final.odb"
gds = "$build/channel_group/final.gds"

# the base layout's outline, ports and pins, which the final revision keeps
[frozen]
start = "$base/channel_group/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is built in the outline frozen at the base revision, with the same pins, partition boundaries and macro positions; macro positions are compared by make positions"

# cell counts of the final revision, recorded
[[goal]]
figure = "synth_cells"

[[goal]]
figure = "placed_cells"
