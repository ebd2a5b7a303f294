# Partition utilization and channels between partitions

source scripts/open_layout.tcl
set revision $::env(REVISION)
if {$revision ni {base final}} {
  puts "FAIL revision: REVISION is $revision, not base or final"
  exit 1
}

# Partition: standard cells without fill, taps and clock tree included, plus macros, over the core
if {$design eq "channel_group"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    puts "FAIL utilization: $layout has no core area"
    exit 1
  }
  set utilization [expr {100 * $used / $core_area}]

  # The base revision sets the core at 51%, within the floorplan check's band, and the final one may fill it to 56%
  if {$revision eq "base"} {
    set passed [expr {$utilization >= 46.0 && $utilization <= 51.0}]
    set target "46% to 51% in the base revision"
  } else {
    set passed [expr {$utilization <= 56.0}]
    set target "at most 56% in the final revision"
  }
  puts [format "%s utilization %s: %.1f%% of the %.3f x %.3f um core, %s" [expr {$passed ? "PASS" : "FAIL"}] \
    $design $utilization [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $target]
  exit [expr {!$passed}]
}

# Top: the four partitions from west to east, and the plain channels between them
set most_channel 12.0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 4} {
  puts "FAIL channels: [llength $partitions] partitions in $layout, 4 planned"
  exit 1
}
set partitions [lsort -integer -index 1 $partitions]
set die [$block getDieArea]
lassign [lindex $partitions 0] name west
lassign [lindex $partitions end] name - - east
puts [format "INFO channels: %.3f um from the west edge and %.3f um from the east edge" \
  [expr {($west - [$die xMin]) / double($dbu)}] [expr {([$die xMax] - $east) / double($dbu)}]]
set failed 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lassign $left left_name - left_bottom left_east left_top
  lassign $right right_name right_west right_bottom - right_top
  set width [expr {($right_west - $left_east) / double($dbu)}]

  # Count the cells other than taps and fill that stand in the channel
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $right_west && [$box xMax] > $left_east && [$box yMin] < min($left_top, $right_top) \
      && [$box yMax] > max($left_bottom, $right_bottom)} {
      incr inside
    }
  }
  set beside [expr {$left_bottom < $right_top && $right_bottom < $left_top}]
  set passed [expr {$beside && $width > 0 && $width <= $most_channel}]
  puts [format "%s channel %s to %s: %.3f um, at most %.0f um%s, %d cells in it" [expr {$passed ? "PASS" : "FAIL"}] \
    $left_name $right_name $width $most_channel [expr {$beside ? "" : ", but the partitions are not side by side"}] $inside]
  if {!$passed} {
    set failed 1
  }
}
exit $failed
