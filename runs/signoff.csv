name,figure,value
channel_group,bench_die_reads_per_kcycle,1000
channel_group,bench_first_read_cycles,11
channel_group,bench_steady_end_ns,11332
channel_group,bench_steady_start_ns,4276
channel_group,cell_area_um2,4056.19
channel_group,core_area_um2,10955.8
channel_group,die_area_um2,11421.4
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.003269
channel_group,period_ns,1.176
channel_group,power_mw,12.8918
channel_group,setup_slack_ns,0.058144
channel_group,synth_cells,23249
channel_group,timed_endpoints,21294
channel_group,wire_length_um,207590
