# Channel group pins

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Every pin is on one layer, on its tracks
set layer $pin_layer
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]

# Spread ports evenly along an edge between two x positions, in the order given
proc place_row {names edge from to} {
  global layer track_offset track_pitch die_height
  set step [expr {($to - $from) / [llength $names]}]
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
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

set middle [expr {$die_width / 2}]
set edge $margin

# Channel 0 over the west half and channel 1 over the east half of the north edge
foreach channel {0 1} from [list $edge [expr {$middle + 1}]] to [list [expr {$middle - 1}] [expr {$die_width - $edge}]] {
  set names [ports ch${channel}_rd_valid ch${channel}_rd_data* ch${channel}_rd_ready \
    ch${channel}_cpl_valid ch${channel}_cpl_data* ch${channel}_cpl_ready]
  place_row $names north $from $to
}

# Test controls and requests west of the clock on the south edge
place_row [ports scan_en test_mode scan_in* req_valid req_data*] south $edge [expr {$middle - 0.6}]

# Clock at the centre of the south edge, reset beside it
place_row [ports clk rst_n] south [expr {$middle - 0.6}] [expr {$middle + 0.6}]

# Credits, completions and scan outputs east of the clock
place_row [ports crd_valid* crd_data* rsp_valid rsp_data* rsp_ready scan_out*] \
  south [expr {$middle + 0.6}] [expr {$die_width - $edge}]

write_db $build/pins.odb
