# Boxes and nets for the top pictures

source scripts/open_layout.tcl
if {$design ne "read_planner"} {
  puts "FAIL input: $layout holds $design, not read_planner"
  exit 1
}
set path $::env(OUTPUT)
set output [open $path.part w]
puts $output "# written by scripts/picture_boxes.tcl from $layout"
puts $output "dbu $dbu"

# Write the outlines
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $output "$label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write every instance, fill and taps among them
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $output "inst [$inst getName] [$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
puts "picture boxes: $count instances"

# Write the pins of every signal and clock net, and the routed shapes of the clock nets. Vias are
# left out, since the pictures draw the wires alone.
set wires 0
set clock_nets 0
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  puts $output "net [$net getName] $type"
  foreach iterm [$net getITerms] {
    puts $output "pin [$iterm getIoType] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $output "port [$bterm getIoType] [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {$type ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $output "wire [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr wires
      }
    }
  }
}
close $output
file rename -force $path.part $path
puts "picture boxes: $clock_nets routed clock nets, $wires wire shapes"
puts "picture boxes: wrote $path"
