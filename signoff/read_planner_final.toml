# Read planner top level, final revision

include = ["signoff/read_planner.limits.toml", "signoff/read_planner.common.toml"]
design = "$build/src/design.json"

# the final revision's build folder, and the base revision's beside it
[vars]
build = "build/final"
base = "build"

[files]
synth = "$build/read_planner/synth.v"
odb = "$build/read_planner/final.odb"
gds = "$build/read_planner/final.gds"

# the base layout's outline, ports and pins, which the final revision keeps
[frozen]
start = "$base/read_planner/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is built in the outline frozen at the base revision, with the same pins, partition boundaries and macro positions; macro positions are compared by make positions"

# cell counts of the final revision, recorded
[[goal]]
figure = "synth_cells"

[[goal]]
figure = "placed_cells"
