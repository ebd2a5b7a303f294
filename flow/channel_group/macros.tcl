# Queue SRAM placement

source flow/load.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the two queue SRAMs, channel 0 first by name
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend queues [list [$inst getName] $inst]
  }
}
if {[llength $queues] != 2} {
  error "expected two queue SRAMs, found [llength $queues]"
}
set queues [lsort -index 0 -dictionary $queues]

# Centre both a little below mid-height, on the row grid, since requests enter from the south
set row_height 0.27
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set height [expr {[[[lindex $queues 0 1] getMaster] getHeight] / double($dbu)}]
set width [expr {[[[lindex $queues 0 1] getMaster] getWidth] / double($dbu)}]
set centre [expr {$core_bottom + 0.45 * ($core_top - $core_bottom)}]
set y [expr {$core_bottom + round(($centre - $height / 2 - $core_bottom) / $row_height) * $row_height}]

# Channel 0 on the west edge, mirrored so that its pins face east
set west [expr {[$core xMin] / double($dbu)}]
place_macro -macro_name [lindex $queues 0 0] -location [list $west $y] -orientation MY

# Channel 1 on the east edge, pins facing west as drawn
set east [expr {[$core xMax] / double($dbu) - $width}]
place_macro -macro_name [lindex $queues 1 0] -location [list $east $y] -orientation R0

foreach queue $queues {
  set inst [lindex $queue 1]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [$inst getLocation] [$inst getOrient]"
}

write_db $build/macros.odb
