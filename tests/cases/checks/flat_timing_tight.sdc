# Uncertainty beyond the period for setup and beyond any path for hold, read after the functional constraints
# expect: setup SS func
# expect: hold SS func
set_clock_uncertainty -setup 1200 [get_clocks core_clk]
set_clock_uncertainty -hold 600 [get_clocks core_clk]
