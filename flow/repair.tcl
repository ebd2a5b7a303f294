# Timing repair

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Fix slew, capacitance and fanout. The case analysis on the test controls is lifted meanwhile,
# because the repair leaves constant nets alone and scan_en reaches every flop.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Fix setup at the slow corner
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

# Join the supplies of the buffers that this stage added
global_connect

write_db $build/repair.odb
