# Global placement

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $placement_density -timing_driven -routability_driven

# Join the supplies of the buffers that this stage added
global_connect

write_db $build/global_place.odb
