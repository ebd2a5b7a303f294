# Detailed placement

source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supplies of the buffers that this stage added
global_connect

write_db $build/detail_place.odb
