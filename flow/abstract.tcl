# Trial abstract of the placed block

# Leave the clock port's driver out of the timing model
set timing_model 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set out $build/views
file mkdir $out

# Write one corner a session, since a model written with several corners loaded takes the slow clock-to-output
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Write the LEF once, in the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
