# Views and the previous database

source flow/kit.tcl
set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design/settings.tcl
set_thread_count 8

# Read timing views of one corner, cells ahead of macros so that ps and fF hold
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $kit/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}

# Open the previous stage, or the netlist for the first one
if {$::env(INPUT) ne ""} {
  read_db $::env(INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $design
}

# Constrain one mode, functional unless named, with the platform's wire estimates
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source flow/strict_sdc.tcl
read_sdc constraints/$design.$mode.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells
