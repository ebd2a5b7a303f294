# Channel group floorplan

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesised area, each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the utilisation once taps, repair buffers and the clock tree have grown the cells
set core_area [expr {($cell_area * $growth + $macro_area) / $utilisation}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$aspect * $core_width}]

# Round the die up to 1.728 um in x, a whole number of M5, M7 and site pitches so that the
# top's pins line up with this block's at any copy, and to two rows in y.
# The core keeps a margin from each die edge for the pins.
set die_width [expr {ceil(($core_width + 2 * $margin) / 1.728) * 1.728}]
set die_height [expr {ceil(($core_height + 2 * $margin) / 0.54) * 0.54}]

# Once the outline is frozen, the settings give it and the area above is only reported
if {$frozen_die ne ""} {
  lassign $frozen_die die_width die_height
}
puts [format "Cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
