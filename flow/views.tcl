# Views of a routed level

# Leave the clock port's driver out of the timing model, since write_timing_model would add its delay to every arc
set timing_model 1
source flow/load.tcl
set out $build/views
file mkdir $out

# Time the extracted layout with the built tree, or the placed one with estimates and an ideal clock
# for a trial view
if {[file tail $::env(INPUT)] eq "final.odb"} {
  read_spef $build/final.spef
  set clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

# Write one corner a session, since a model written with several corners loaded takes the slow clock-to-output
if {$corner ne "FF"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
} else {
  source flow/hold_view.tcl
}

# Write the LEF once, in the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
