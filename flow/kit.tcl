# ASAP7 views

set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# Standard cells by corner, in ps and fF, read ahead of the macros so that these units hold.
# ABC reads no compressed Liberty, so the flow reads the copies that make unpacks into the build folder's kit.
# ABC also drops a first library that has only buffers and inverters, so SIMPLE leads.
set unpacked [file join [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}] kit]
set vt_tags {L R SL}
set cell_libs(SS) {}
set cell_libs(FF) {}
set cell_libs(TT) {}
foreach vt $vt_tags {
  foreach corner {SS FF TT} {
    lappend cell_libs($corner) \
      $unpacked/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib \
      $unpacked/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib \
      $unpacked/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib \
      $unpacked/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}

# Macros, typical view only, which stands in at every corner
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Physical views
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeregfile_128x64.lef]

# Cell layouts. The macros have none.
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The platform's own exclusions, the flop drive that has no scan twin, and SLVT, which is kept
# back for paths that RVT and LVT cannot close
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_cells {*_ASAP7_75t_SL}
set dont_use_cells [concat $platform_dont_use $slvt_cells]

# Cells the flow places itself
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Fillers in every threshold voltage, since a gap takes the filler of its neighbours' implant.
# Decap cells are left out, since their M1 can break spacing to the routed wires.
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
