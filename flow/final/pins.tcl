# Pins frozen at the base revision

source flow/load.tcl
set positions signoff/reference/$design.positions
set block [ord::get_db_block]

# Put every signal pin on the base layout's shape; the power grid makes the supply pins
set reference [open $positions]
foreach line [split [read $reference] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    dbu {
      set unit [expr {double([lindex $fields 1])}]
    }
    pin {
      lassign [lrange $fields 1 end] name layer x0 y0 x1 y1
      if {$name in {VDD VSS}} {
        continue
      }
      if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of the base layout is not a port"
      }
      set centre [list [expr {($x0 + $x1) / 2 / $unit}] [expr {($y0 + $y1) / 2 / $unit}]]
      set size [list [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}]]
      place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
      set placed($name) 1
    }
  }
}
close $reference

# Refuse a port that the base layout does not place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && ![info exists placed($name)]} {
    error "port $name has no pin in $positions"
  }
}
puts "[array size placed] pins placed"

write_db $build/pins.odb
