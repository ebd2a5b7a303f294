# Global placement of the final revision's top

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The final revision's top keeps no resizer change of the timing-driven iterations. In run F8, the
# second of them kept 6,541 buffers inserted and 5,346 removed at an overflow of 0.19, and the
# placement then diverged (GPL-0324) and went back to that iteration's snapshot, unconverged; its
# wire length came out 55% above the base top's and global routing did not converge over the SRAM
# row. The timing-driven net weights still apply, and the repair stage buffers the placed netlist.
global_placement -density $placement_density -timing_driven -routability_driven -keep_resize_below_overflow 0

# Join the supplies of any cell that this stage added
global_connect

write_db $build/global_place.odb
