# Global routing of the final revision's top

set corners {SS FF}
set parasitics placement
source flow/load.tcl
set reports $build/reports
file mkdir $reports

# Keep room on each layer for the detailed router. M2 loses the most to pin access and the rails' vias.
# A level's settings may set other adjustments in layer_adjustments.
if {![info exists layer_adjustments]} {
  set layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.2}
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

pin_access
# The final revision's top ends global routing with whatever overflow remains after 10 extra
# iterations and leaves it to the detailed router. In run F8 the router was still removing overflow
# over the row of layout SRAMs, which block M1 to M4, after 41 extra iterations and 2 h 24 min, and a
# probe on the same database ended 10 iterations at 2,517 overflowed tracks, nearly all of them
# horizontal over that row. The overflow is reported in congestion.rpt and the detailed router's
# violations in the stages after it.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose

# Repair antennas wherever the technology's rules find one
if {[check_antennas -report_file $reports/antenna_global_route.txt] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Repair the design (with the level's design_repair_margins), setup (within the level's
# setup_repair_limits, as after the tree) and hold on the routed estimate, and route the changed nets again. The hold margin covers the 6 ps that hold lost from here to the extracted layout, and about
# 6 ps more that flat timing of the top finds inside a partition.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
if {![info exists design_repair_margins]} {
  set design_repair_margins {}
}
repair_design {*}$design_repair_margins
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {![info exists setup_repair_limits]} {
  set setup_repair_limits {-repair_tns 100}
}
if {[llength $setup_only_cells]} {
  unset_dont_use $setup_only_cells
}
repair_timing -setup -setup_margin 10 {*}$setup_repair_limits
if {[llength $setup_only_cells]} {
  set_dont_use $setup_only_cells
}
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [all_inputs]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]
if {![info exists legalize_options]} {
  set legalize_options {}
}
detailed_placement {*}$legalize_options
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

# Time the routed estimate at both corners
estimate_parasitics -global_routing
read_sdc constraints/$design.$mode.sdc
set summary [timing_summary]
puts "At global route\n$summary"
set output [open $reports/global_route.txt w]
puts $output $summary
close $output
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/global_route_hold.txt

write_db $build/global_route.odb
