# Read planner settings

# Floorplan
set channel 10.368
set least_band 60.0
set macro_halo 2.0

# Pins and routing
set pin_layer M7
set side_pin_layer M6
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 4

# Placement
set placement_density 0.6

# Timing repair. With the tree in place a timing update of the top takes seconds (clock reconvergence
# pessimism removal over 44,000 cells), and a repair of the worst fifth of the failing endpoints ran for
# over 90 minutes without ending. Setup repair after the tree, at global routing and in the ECO stage
# therefore works on the worst endpoint alone, without the final sizing sweep.
set setup_repair_limits {-repair_tns 0 -skip_last_gasp}

# The scheduler's grant path (deficit test, round-robin pick, pending count) has about 1,030 ps of
# logic at SS, and T8 missed setup on it by 58.1 ps with RVT and LVT alone. SLVT cells are free for
# setup repair, where the repair swaps them onto the critical cells, and for nothing else.
set slvt_for_setup 1

# Repair at global routing keeps margins on slew and capacitance, since T8's extracted layout had
# 9 pins over the slew limit at SS (416.8 ps at a clock gate enable) after repair on the estimate.
set design_repair_margins {-slew_margin 20 -cap_margin 10}

# Legalization after repair, with a search window (um) as large as the core. A hold buffer on a net over
# a partition can lie up to half a partition's width from a row, and in run T7 one of 1,349 found no site
# in the default window of 500 sites and 100 rows.
set legalize_options {-max_displacement {1000 500}}

# Global routing. With the partition's adjustments (M2 0.5, M3 0.3, M4 to M7 0.2) the router detoured the
# top's nets, and setup on the routed estimate read -218.7 ps against -41.4 ps placed (run T7). These
# read -76.4 ps on the same database, with 6% less wire.
set layer_adjustments {M2 0.3 M3 0.15 M4-M7 0.1}

# Clock tree
set trunk_inverter INVx13_ASAP7_75t_L
set trunk_spacing 50.0
set trunk_wire_layers {M6 M7}
set trunk_spacing_rule {M6 0.064 M7 0.064}
set tree_depth 6.0
set leaf_depth 2.0
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set pad_spacing 8.0
set initial_padding 4
set padding_rounds 4
set padding_limit 12
set gate_fanout 16
set gate_cell ICGx4_ASAP7_75t_L
set gate_spread 30.0
set memory_reach 60.0
