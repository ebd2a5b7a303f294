# Channel group partition

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.5

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# frozen outline, die 88.128 x 129.060 um, sized for 51% utilization at base
[[goal]]
figure = "die_area_um2"
min = 11373.5
max = 11374.1
