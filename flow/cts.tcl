# Partition clock tree

set corners {SS FF}
source flow/load.tcl
source flow/clock_arrivals.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Check the clock gates: ICGx2 or larger, at most 16 flops each
set gates 0
set most_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gates
  if {![regexp {^ICGx(\d+)} $master -> drive] || $drive < 2} {
    error "clock gate [$inst getName] is a $master, below ICGx2"
  }
  set flops 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr flops
    }
  }
  if {$flops > 16} {
    error "clock gate [$inst getName] drives $flops flops"
  }
  set most_flops [expr {max($most_flops, $flops)}]
}
puts "Clock gates: $gates, at most $most_flops flops each"

# Upsize every gate to ICGx4 in LVT, so that it drives its flops with no buffer below it
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Split a gate whose flops lie far apart in two, each gate beside its half, until every gate's flops
# lie within a small box. A gate with a spread load would need a buffer tree below it to hold the
# clock slew, and then clock its flops later than the others.
set dbu [$block getDbUnitsPerMicron]
set gate_spread 30.0
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
}
set splits 0
while {$pending ne ""} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[$inst findITerm GCLK] getNet]
  set box [$net getTermBBox]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [expr {[$box dx] > [$box dy] ? $x : $y}] $x $y]
    }
  }
  if {[llength $sinks] < 2 || ([$box dx] + [$box dy]) / double($dbu) <= $gate_spread} {
    continue
  }

  # Give the far half of the flops, along the longer side, to a copy of the gate
  set sinks [lsort -integer -index 1 $sinks]
  set half [expr {[llength $sinks] / 2}]
  incr splits
  set copy [odb::dbInst_create $block $gate_master "clock_gate_split_$splits"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block "clock_gate_split_${splits}_clock"]
  [$copy findITerm GCLK] connect $copy_net
  foreach sink [lrange $sinks $half end] {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }

  # Put each gate at the centre of its flops
  foreach gate [list $inst $copy] group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 2]
      incr y [lindex $sink 3]
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
  lappend pending $inst $copy
}
set output [open $reports/clock_gates.txt w]
puts $output "$gates clock gates in the netlist, each ICGx2 or larger with at most $most_flops flops"
puts $output "$splits more after splitting the gates whose flops spread over $gate_spread um, all [$gate_master getName]"
close $output
puts [exec cat $reports/clock_gates.txt]
global_connect
detailed_placement

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the SRAM clock pins off the tree. The tree builder would balance them on a macro tree of their
# own, which clocks them well ahead of the flops that they read and write.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Build the tree of BUFx12 in LVT on the clock port's net, down to the gates and the ungated flops.
# BUFx12 takes half the input load of BUFx12f and BUFx16f, so each stage drives more.
set tree_buffer BUFx12_ASAP7_75t_L
set clock_net [[$block findBTerm clk] getNet]
clock_tree_synthesis -clk_nets [$clock_net getName] -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -repair_clock_nets

# Hang each SRAM on the leaf net nearest its clock pin among the nets that drive flops from its own
# clock net, so that it is clocked with its flops
foreach sram $srams {
  lassign $sram inst root
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} {
      continue
    }

    # Walk up the buffers to the net that the tree grew from
    set upper $net
    while {[set source [$upper getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      set upper [[[$source getInst] findITerm A] getNet]
    }
    if {$upper ne $root} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of [$root getName] for [$inst getName]"
  }
  [$inst findITerm clk] connect $best
  puts "[$inst getName] clocked from [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um away"
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose
global_connect

# Measure the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes SS > $reports/clock_tree.txt
report_clock_latency -scenes FF >> $reports/clock_tree.txt
write_clock_arrivals $reports "after the tree, placement parasitics"

# Report the slowest clock edge at a register
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "Slowest clock edge at a register %.1f ps" $worst_slew]

write_db $build/cts.odb
