# Read planner floorplan

source flow/load.tcl
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# The partitions set the outline: four across with plain channels between them and at each side,
# abutting the north edge above a south band for the top's own logic
set partition [$db findMaster channel_group]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set die_width [expr {4 * $partition_width + 5 * $channel}]

# Aim at 2:1, on two rows, with at least the least band under the partitions
set die_height [expr {ceil($die_width / 2 / 0.54) * 0.54}]
if {$die_height - $partition_height < $least_band} {
  set die_height [expr {ceil(($partition_height + $least_band) / 0.54) * 0.54}]
}
puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um, band %.3f um" \
  $partition_width $partition_height $die_width $die_height [expr {$die_height - $partition_height}]]

# The core reaches the die's north edge, so that the partitions lie in it there. It starts one row
# above the south edge, since the bottom row's ground rail on the edge itself gets no via.
set row_height 0.0
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    set row_height [expr {[$row_site getHeight] / double($dbu)}]
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height]
source $kit/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
