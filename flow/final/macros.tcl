# Macros frozen at the base revision

source flow/load.tcl
set positions signoff/reference/$design.positions
set block [ord::get_db_block]

# Put every macro and partition where the base layout has it, in the same orientation
set reference [open $positions]
set placed 0
foreach line [split [read $reference] "\n"] {
  # Split on blanks alone, since instance names keep their escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "macro"} {
    continue
  }
  lassign [lrange $fields 1 end] name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name of the base layout is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "macro $name is a [[$inst getMaster] getName], the base layout has a $master"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "$name at [$inst getLocation] [$inst getOrient]"
  incr placed
}
close $reference

# Refuse a macro that the base layout does not place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in $positions"
  }
}
puts "$placed macros placed"

write_db $build/macros.odb
