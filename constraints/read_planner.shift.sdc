# Read planner, scan shift

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The layout SRAMs and tag table register files have a typical view alone, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Hold every flop in shift and every clock gate open. The tester drives the reset past the synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The clock port's driver is left out of the timing model, since write_timing_model would add its delay to every arc.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan data and the tester's reset
set tester_inputs [get_ports {scan_in[*] rst_n}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Host command and release, as in functional mode
set host_inputs [get_ports {cmd_valid cmd_data[*] rel_ready}]
set host_outputs [get_ports {cmd_ready rel_valid rel_data[*]}]
set_input_delay {*}$outside -max 530 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Die reads and completions, as in functional mode
set channel_inputs [get_ports {ch*_rd_ready ch*_cpl_valid ch*_cpl_data[*]}]
set channel_outputs [get_ports {ch*_rd_valid ch*_rd_data[*] ch*_cpl_ready}]
set_input_delay {*}$outside -max 590 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 640 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
