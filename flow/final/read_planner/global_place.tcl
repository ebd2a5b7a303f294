# Global placement of the final revision's top

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the unit of a register from its instance name
proc register_unit {name} {
  if {[regexp {^\\?(u_[a-z_]+)[./\[]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Collect the standard cells, and the cells on each small net around them
array set unit_of {}
array set named {}
array set neighbours {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend cells $name
  set unit [register_unit $name]
  if {$unit ne ""} {
    set unit_of($name) $unit
    set named($name) 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] < 2 || [llength $names] > 24} {
    continue
  }
  foreach name $names {
    lappend neighbours($name) {*}$names
  }
}

# Give every other cell the unit that most of its neighbours have, until no label changes. Synthesis
# is flat, so only registers keep their unit in their names.
for {set round 0} {$round < 40} {incr round} {
  set changed 0
  foreach name $cells {
    if {[info exists named($name)] || ![info exists neighbours($name)]} {
      continue
    }
    array unset votes
    foreach other $neighbours($name) {
      if {$other ne $name && [info exists unit_of($other)]} {
        incr votes($unit_of($other))
      }
    }
    set best ""
    set most 0
    foreach unit [lsort [array names votes]] {
      if {$votes($unit) > $most} {
        set best $unit
        set most $votes($unit)
      }
    }
    if {$best ne "" && (![info exists unit_of($name)] || $unit_of($name) ne $best)} {
      set unit_of($name) $best
      incr changed
    }
  }
  puts "Unit labels, round $round: $changed changed"
  if {$changed == 0} {
    break
  }
}

# Find the south band east of the layout SRAMs, in whole microns, clear of their halo
set core [$block getCoreArea]
set east_edge 0.0
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    set east_edge [expr {max($east_edge, [$box xMax] / double($dbu))}]
  } elseif {$master eq "channel_group"} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}
set east_x0 [expr {ceil($east_edge + 2 * $macro_halo)}]
set east_x1 [expr {floor([$core xMax] / double($dbu) - 2.0)}]
set east_y0 [expr {[$core yMin] / double($dbu)}]
set east_y1 $band_top

# Start the pending pool and the stream scheduler in the east band. Left to the placer, both
# spread over the row of layout SRAMs, which block M1 to M4, and into the walker channel and the gap
# between them, and the nets between them then need more horizontal tracks there than M6 gives
# (runs F8 to F10). The placer's regions and blockages make it diverge on this top, so the initial
# placement's positions of these cells are scaled into the east band, keeping their order, and the
# placement goes on from there.
set seeded_units {u_pool u_scheduler}
global_placement -density $placement_density -skip_nesterov_place
set seeded {}
set xs {}
set ys {}
foreach name $cells {
  if {[info exists unit_of($name)] && $unit_of($name) in $seeded_units} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend seeded $inst
    lappend xs $x
    lappend ys $y
  }
}
set x_min [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
set y_min [tcl::mathfunc::min {*}$ys]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
foreach inst $seeded x $xs y $ys {
  $inst setLocation [expr {round(($east_x0 + ($east_x1 - $east_x0) * ($x - $x_min) / double($x_span)) * $dbu)}] \
    [expr {round(($east_y0 + ($east_y1 - $east_y0) * ($y - $y_min) / double($y_span)) * $dbu)}]
}
puts [format "Seeded %d cells of %s in x %.1f to %.1f um, y %.2f to %.2f um" [llength $seeded] $seeded_units \
  $east_x0 $east_x1 $east_y0 $east_y1]

global_placement -density $placement_density -skip_initial_place -timing_driven -routability_driven

# Join the supplies of the buffers that this stage added
global_connect

write_db $build/global_place.odb
