# Read planner, functional mode

# Core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The layout SRAMs and tag table register files have a typical view alone, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Hold scan and test off, since this mode times the functional paths alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Host command and release, beside the host interface
set host_inputs [get_ports {cmd_valid cmd_data[*] rel_ready}]
set host_outputs [get_ports {cmd_ready rel_valid rel_data[*]}]
set_input_delay {*}$outside -max 530 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Die reads and completions, from the channel sequencers across the die
set channel_inputs [get_ports {ch*_rd_ready ch*_cpl_valid ch*_cpl_data[*]}]
set channel_outputs [get_ports {ch*_rd_valid ch*_rd_data[*] ch*_cpl_ready}]
set_input_delay {*}$outside -max 590 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 640 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Scan ports, half the period on each side. Their paths only reach scan inputs, which every flop
# ignores while scan_en is low.
set_input_delay {*}$outside -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous at the pin and only reaches the first flop of the two-flop synchronizer in this mode.
# Its path is bounded to one period from the pin, whatever the clock latency, and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
