# Channel group settings

# Floorplan
set utilisation 0.51
# Cells grow by the scan twins' share, taps, repair buffers and the clock tree. Run P5 grew 10.1%
# from the scan netlist to the routed layout.
set growth 1.10
set aspect 1.5
set margin 1.08
set frozen_die {}
set macro_halo 2.0

# Pins and routing
set pin_layer M5
set signal_layers M2-M5
set clock_layers M4-M5

# Scan
set scan_chains 4

# Placement
set placement_density 0.6
