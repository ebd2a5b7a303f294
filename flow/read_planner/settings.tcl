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
