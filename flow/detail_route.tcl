# Detailed routing

source flow/load.tcl
set reports $build/reports
file mkdir $reports

# Route on a fixed count of threads, since the router's result depends on it
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Report what the router left
set violations [detailed_route_num_drvs]
puts "Routing violations: $violations"
check_antennas -report_file $reports/antenna_detail_route.txt

write_db $build/detail_route.odb
