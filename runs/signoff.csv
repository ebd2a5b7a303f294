name,figure,value
channel_group,bench_die_reads_per_kcycle,1000
channel_group,bench_first_read_cycles,11
channel_group,bench_steady_end_ns,11332
channel_group,bench_steady_start_ns,4276
channel_group,cell_area_um2,4045.43
channel_group,core_area_um2,10909.3
channel_group,die_area_um2,11373.8
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.007412
channel_group,period_ns,1.176
channel_group,power_mw,12.988
channel_group,setup_slack_ns,0.060986
channel_group,synth_cells,23005
channel_group,timed_endpoints,21386
channel_group,wire_length_um,203346
channel_group_final,bench_die_reads_per_kcycle,1000
channel_group_final,bench_first_read_cycles,11
channel_group_final,bench_steady_end_ns,11480
channel_group_final,bench_steady_start_ns,4424
channel_group_final,cell_area_um2,4411.75
channel_group_final,core_area_um2,10909.3
channel_group_final,die_area_um2,11373.8
channel_group_final,excepted_endpoints,0
channel_group_final,exceptions,4
channel_group_final,hold_slack_ns,0.006888
channel_group_final,period_ns,1.176
channel_group_final,power_mw,13.3083
channel_group_final,setup_slack_ns,0.004859
channel_group_final,synth_cells,25462
channel_group_final,timed_endpoints,22334
channel_group_final,wire_length_um,224126
read_planner,bench_die_reads_per_kcycle,1000
read_planner,bench_first_read_cycles,11
read_planner,bench_steady_end_ns,11332
read_planner,bench_steady_start_ns,4276
read_planner,cell_area_um2,6989.37
read_planner,core_area_um2,81772.1
read_planner,die_area_um2,81881.3
read_planner,excepted_endpoints,4
read_planner,exceptions,6
read_planner,hold_slack_ns,0.002982
read_planner,max_delays_ns,1.176
read_planner,period_ns,1.176
read_planner,power_mw,96.8671
read_planner,setup_slack_ns,0.012505
read_planner,synth_cells,43529
read_planner,timed_endpoints,32057
read_planner,wire_length_um,370266
read_planner_final,bench_die_reads_per_kcycle,1000
read_planner_final,bench_first_read_cycles,11
read_planner_final,bench_steady_end_ns,11480
read_planner_final,bench_steady_start_ns,4424
read_planner_final,cell_area_um2,8529.26
read_planner_final,core_area_um2,81772.1
read_planner_final,die_area_um2,81881.3
read_planner_final,excepted_endpoints,4
read_planner_final,exceptions,6
read_planner_final,hold_slack_ns,0.005817
read_planner_final,max_delays_ns,1.176
read_planner_final,period_ns,1.176
read_planner_final,power_mw,98.1832
read_planner_final,setup_slack_ns,-0.044149
read_planner_final,synth_cells,52837
read_planner_final,timed_endpoints,37617
read_planner_final,wire_length_um,576746
