# Tap cells

source flow/load.tcl

# Cut the rows around macros with a keep-out, then tap every row
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build/taps.odb
