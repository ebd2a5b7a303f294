# Read planner top level

include = ["signoff/read_planner.limits.toml", "signoff/read_planner.common.toml"]
design = "design.json"

# the flow's build folder, as make's B gives it (signoff run -D build=...)
[vars]
build = "build"

[files]
synth = "$build/read_planner/synth.v"
odb = "$build/read_planner/final.odb"
gds = "$build/read_planner/final.gds"
