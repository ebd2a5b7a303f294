# Partition and SRAM placement

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set row_height 0.27

# List the instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Partitions west to east against the north edge, channels between them
set groups [instances_of channel_group]
if {[llength $groups] != 4} {
  error "expected four partitions, found [llength $groups]"
}
lassign [size_of channel_group] group_width group_height
set band [expr {$die_height - $group_height}]
set index 0
foreach group $groups {
  set x [expr {$channel + $index * ($group_width + $channel)}]
  place_macro -macro_name $group -location [list $x $band] -orientation R0
  incr index
}

# Layout SRAMs in the middle of the south band, in two pairs whose pins face a walker channel
# between them, so that each read reaches the walker over the shortest wire
set layouts [instances_of fakeram_256x64]
if {[llength $layouts] != 4} {
  error "expected four layout SRAMs, found [llength $layouts]"
}
lassign [size_of fakeram_256x64] sram_width sram_height
set walker_channel 20.0
set pair_gap 10.0
set row_width [expr {4 * $sram_width + 2 * $walker_channel + $pair_gap}]
set y [expr {round(($band - $sram_height) / 2 / $row_height) * $row_height}]
set x [expr {round(($die_width - $row_width) / 2)}]
foreach {first second} $layouts {
  place_macro -macro_name $first -location [list $x $y] -orientation MY
  set x [expr {$x + $sram_width + $walker_channel}]
  place_macro -macro_name $second -location [list $x $y] -orientation R0
  set x [expr {$x + $sram_width + $pair_gap}]
}

# Tag table register files in the south-west corner near the release ports, facing the release logic between them
set tags [instances_of fakeregfile_128x64]
if {[llength $tags] != 2} {
  error "expected two tag table register files, found [llength $tags]"
}
lassign [size_of fakeregfile_128x64] file_width file_height
set release_channel 20.0
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
place_macro -macro_name [lindex $tags 0] -location [list 0 $core_bottom] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list [expr {$file_width + $release_channel}] $core_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "[$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

write_db $build/macros.odb
