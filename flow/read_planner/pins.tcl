# Read planner pins

source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Track offset and pitch of a layer, across its direction
proc tracks {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  return [list [expr {[lindex $positions 0] / double($dbu)}] [expr {([lindex $positions 1] - [lindex $positions 0]) / double($dbu)}]]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# List ports by pattern, bus bits in index order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend found [$port getName]
      }
    }
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Channel ports straight above the partition pins that they join, on M7
lassign [tracks $pin_layer] offset pitch
set channel_ports 0
foreach name [ports ch*] {
  set net [[$block findBTerm $name] getNet]
  set x ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "channel_group"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  # Put a port that the top drives by itself (constant die bit, reserved bits) over the partition pin of the same name
  if {$x eq "" && [regexp {^ch(\d+)_(.*)$} $name -> channel rest]} {
    set inst [$block findInst "u_group[expr {$channel / 2}]"]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm "ch[expr {$channel % 2}]_$rest"]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {$x eq ""} {
    error "$name lies over no partition pin"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list [snap $x $offset $pitch] $die_height] \
    -pin_size {0.032 0.24} -force_to_die_boundary
  incr channel_ports
}
puts "Placed $channel_ports channel ports over their partitions"

# Spread ports evenly along the south edge between two x positions
proc place_south {names from to} {
  global pin_layer offset pitch
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [snap [expr {$from + ($index + 0.5) * $step}] $offset $pitch]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.032 0.24} -force_to_die_boundary
    incr index
  }
}

# Clock and reset at the south-west corner, then release and command ports over the west half
place_south [ports clk rst_n] 1.0 3.0
place_south [ports rel_valid rel_data* rel_ready] 4.0 [expr {$die_width / 5}]
place_south [ports cmd_valid cmd_data* cmd_ready] [expr {$die_width / 5}] [expr {$die_width / 2}]

# Test ports on the west edge along the south band, on M6
lassign [tracks $side_pin_layer] offset pitch
set names [ports scan_en test_mode scan_in* scan_out*]
set band_top [expr {$die_height - [[[ord::get_db] findMaster channel_group] getHeight] / double($dbu)}]
set step [expr {($band_top - 4.0) / [llength $names]}]
set index 0
foreach name $names {
  set y [snap [expr {2.0 + ($index + 0.5) * $step}] $offset $pitch]
  place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $y] -pin_size {0.24 0.032} -force_to_die_boundary
  incr index
}

write_db $build/pins.odb
