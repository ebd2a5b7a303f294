# Floorplan frozen at the base revision

source flow/load.tcl
set positions signoff/reference/$design.positions

# Take the die and the core from the base layout's positions
set reference [open $positions]
foreach line [split [read $reference] "\n"] {
  switch -- [lindex $line 0] {
    dbu {
      set unit [expr {double([lindex $line 1])}]
    }
    die - core {
      set [lindex $line 0] [lmap value [lrange $line 1 4] {expr {$value / $unit}}]
    }
  }
}
close $reference
if {![info exists die] || ![info exists core]} {
  error "no outline in $positions"
}
puts "Die $die, core $core, from $positions"

initialize_floorplan -site $site -die_area $die -core_area $core
source $kit/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
