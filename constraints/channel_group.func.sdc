# Channel group, functional mode

# Core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue SRAM has a typical view alone, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# Request, credit and completion ports, half the period on each side
set group_inputs [get_ports {req_valid req_data[*] rsp_ready rst_n}]
set group_outputs [get_ports {crd_valid[*] crd_data[*] rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 588 $group_inputs
set_input_delay {*}$outside -min 0 $group_inputs
set_output_delay {*}$outside -max 588 $group_outputs
set_output_delay {*}$outside -min 0 $group_outputs

# Channel ports, the top's budgets and 20 ps for its wire to the north edge
set channel_inputs [get_ports {ch*_rd_ready ch*_cpl_valid ch*_cpl_data[*]}]
set channel_outputs [get_ports {ch*_rd_valid ch*_rd_data[*] ch*_cpl_ready}]
set_input_delay {*}$outside -max 610 $channel_inputs

# The top drives these inputs straight from its ports, over this block, where it has no room for hold
# buffers, so the block keeps their hold margin itself. The timing view leaves out the derates and the
# pin capacitance ranges inside this block. With 15 ps here, flat timing of run T8 missed hold at the
# completion pins by 23.4 ps at FF, so 38 ps were needed there. Their margin adds 12 ps for the next top
# tree. With 15 ps, the ready inputs missed hold flat by 21.0 ps in run T10b, so they take the same
# 50 ps. Their setup allows it now that the ready drives no data enable in the output stage.
set_input_delay {*}$outside -min -50 [get_ports {ch*_cpl_valid ch*_cpl_data[*] ch*_rd_ready}]
set_output_delay {*}$outside -max 660 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Scan ports, half the period on each side like the request ports. Their paths only reach
# scan inputs, which every flop ignores while scan_en is low.
set_input_delay {*}$outside -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
