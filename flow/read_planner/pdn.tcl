# Read planner power grid

source flow/load.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under the rows of the south band, M5 and M6 straps over it, and an M8 and M9 mesh over the whole die.
# The partitions block M1 to M5, so the M5 straps stop at them. The M6 straps cross them too, since
# the via stacks from the mesh to the partitions' pins need M6 there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so the mesh drops onto the M5 straps. Vias above M5 are spread out,
# since pdngen's default arrays break the kit's cut spacing. A stack from M5 to M8 takes at most six
# rows of cuts, since the full width of an M8 strap leaves an M6 pad 934 nm tall, over the kit's
# 640 nm (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The mesh drops onto each partition's M5 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells channel_group -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

# The band's M5 straps cross the SRAMs and drop onto their M4 supply bars
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

write_db $build/pdn.odb
