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
# The band's M5 straps join the cell rails to the mesh. At a 5.4 um pitch, run T10b dropped 3.24% on
# VSS along the band's south edge under the clock leaf buffers, and a 1.8 um pitch read 1.68% on T9's
# routed layout. Straps wider than 0.12 um cost the memories' grids their vias to the mesh (run T12).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
# The mesh takes most of the drop, since M8 and M9 are thin. With 1.0 um straps on a 20 um pitch, T8
# read 9.7% on VDD and 11.7% on VSS. Straps of 2.0 um, the widest the rules allow, on a 5 um pitch cut
# the mesh's resistance by eight and put three straps of each supply under every bump.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.0 -offset 2.5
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

# Each SRAM and register file draws its current through its M4 supply bars, so it gets M5 straps of its
# own on a tenth of the band's pitch, joined to the M6 straps and the mesh above. With the band's straps
# alone, the register file in the south-west corner read the worst drop of the die.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

pdngen

# Stop on a supply shape that the grid leaves unconnected, rather than at the finish stage's check
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db $build/pdn.odb
