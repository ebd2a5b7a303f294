# A clock that reaches the clk port 700 ps late, and a partition whose cells are half as slow again,
# read after the functional constraints
# expect: insertion SS
# expect: skew SS
set_clock_latency -source 700 [get_clocks core_clk]
set_timing_derate -late 1.5 -cell_delay [get_cells u_group3/*]
