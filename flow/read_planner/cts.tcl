# Read planner clock tree

source flow/load.tcl
source flow/read_planner/clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the partitions' internal latency at SS from the report that sits beside their views
set latency_file [file join [file dirname [file dirname [lindex $::env(BLOCK_LIBS) 0]]] reports clock_latency.txt]
if {![file exists $latency_file]} {
  error "$latency_file is missing, so the top's registers have no latency to match"
}
if {![regexp {^mean ([0-9.]+)\nmin ([0-9.]+)\nmax ([0-9.]+)$} [string trim [exec cat $latency_file]] -> partition_latency]} {
  error "$latency_file: expected lines of mean, min and max"
}
puts "Partition internal latency $partition_latency ps (mean), from $latency_file"

# Sort the sinks of the clock port
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set partition_pins {}
set memory_pins {}
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "channel_group"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lappend flops $iterm
  } else {
    error "[[$iterm getInst] getName] ([$master getName]) is on the clock port and is no register"
  }
}
puts [format "Clock port at (%.3f, %.3f): %d partitions, %d memory clock pins, %d clock gates, %d flops" \
  $port_x $port_y [llength $partition_pins] [llength $memory_pins] [llength $gates] [llength $flops]]
if {[llength $partition_pins] != 4} {
  error "expected four partition clock pins, found [llength $partition_pins]"
}

# Stop on a clock gate below ICGx2, or one that drives no flop, more than its share or another gate
set most_flops 0
foreach iterm $gates {
  set inst [$iterm getInst]
  if {![regexp {^ICGx([0-9]+)} [[$inst getMaster] getName] -> drive] || $drive < 2} {
    error "clock gate [$inst getName] is a [[$inst getMaster] getName], below ICGx2"
  }
  set loads {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [[[$load getInst] getMaster] getName]
    }
  }
  if {[llength $loads] == 0 || [llength $loads] > $gate_fanout || [lsearch -glob $loads ICG*] >= 0} {
    error "[$inst getName] drives [llength $loads] clock pins ([lsort -unique $loads]), not 1 to $gate_fanout flops"
  }
  set most_flops [expr {max($most_flops, [llength $loads])}]
}

# Upsize every gate, so that it drives its flops with no buffer below it
set gate_master [[ord::get_db] findMaster $gate_cell]
set gate_insts [lmap iterm $gates {$iterm getInst}]
foreach inst $gate_insts {
  $inst swapMaster $gate_master
}

# Split a gate whose flops spread over more than gate_spread in two, along the longer side, until every
# gate's flops lie close together. A gate with spread flops needs a tree below it, which clocks the gate
# that much ahead of its flops and takes the same time from the enable path.
set pending $gate_insts
set gate_insts {}
set splits 0
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $gate_spread} {
    lappend gate_insts $inst
    continue
  }

  # Give the far half of the flops to a copy of the gate
  set sinks [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  incr splits
  set copy [odb::dbInst_create $block $gate_master clock_gate_split_$splits]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [new_clock_net gate_split_$splits]
  [$copy findITerm GCLK] connect $copy_net
  foreach sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }
  lappend pending $inst $copy
}

# Place each gate at the centre of its flops
set gates {}
set widest 0.0
foreach inst $gate_insts {
  set flop_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flop_pins $iterm
    }
  }
  place_at $inst {*}[sink_centroid $flop_pins]
  lappend gates [$inst findITerm CLK]
  set box [[[$inst findITerm GCLK] getNet] getTermBBox]
  set widest [expr {max($widest, ([$box dx] + [$box dy]) / double($dbu))}]
}
detailed_placement
file mkdir $build/reports
set output [open $build/reports/clock_gates.txt w]
puts $output "[expr {[llength $gates] - $splits}] clock gates in the netlist, each ICGx2 or larger with at most $most_flops flops"
puts $output "$splits more after splitting the gates whose flops spread over $gate_spread um, all $gate_cell"
puts $output [format "widest gate net after legalisation %.1f um, half perimeter with the gate" $widest]
close $output
puts [exec cat $build/reports/clock_gates.txt]

# Partition clock pins west to east
set clock_pins {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  lappend clock_pins [list $x $y $iterm]
}
set clock_pins [lsort -real -index 0 $clock_pins]

# Take the memory clock pins off the net. The tree builder would give them a macro tree of their own,
# clocked well before the registers, so they are hung on the register tree once it is built.
foreach iterm $memory_pins {
  $iterm disconnect
}
foreach pin $clock_pins {
  [lindex $pin 2] disconnect
}

# Run the H-tree along a line just below the partitions, centred between the outer clock pins
set partition_bottom [lindex $clock_pins 0 1]
set tree_y [snap_row [expr {$partition_bottom - $tree_depth}]]
set centre_x [expr {([lindex $clock_pins 0 0] + [lindex $clock_pins 3 0]) / 2}]
set branch_x [list [expr {([lindex $clock_pins 0 0] + [lindex $clock_pins 1 0]) / 2}] \
  [expr {([lindex $clock_pins 2 0] + [lindex $clock_pins 3 0]) / 2}]]

# Lay the trunk from the port east along the bottom rows, then north to the centre of the H-tree.
# Inverters make the trunk and the H-tree, since an LVT inverter at SS is about half as slow as a buffer.
# The H-tree takes four of them to each partition, so the trunk takes an even number.
set trunk_y [snap_row [expr {$port_y + 1.0}]]
set path [list [list $port_x $trunk_y] [list $centre_x $trunk_y] [list $centre_x $tree_y]]
set length [path_length $path]
set stages [expr {2 * int(ceil($length / $trunk_spacing / 2))}]
puts [format "Trunk %.1f um, %d inverters of %s" $length $stages $trunk_inverter]

# Place each trunk inverter at its share of the path, forward to the first free site
set net $clock_net
set travelled 0.0
for {set index 0} {$index < $stages} {incr index} {
  set distance [expr {max($index * $length / $stages, $travelled)}]
  lassign [free_point_on $path $distance] x y travelled
  set output [new_clock_net trunk_$index]
  add_cell clock_trunk_$index $trunk_inverter $x $y $net $output
  set net $output
}

# Drive each half of the H-tree from an inverter of its own at the centre and repeat it halfway to its
# branch point. From there an inverter for each partition drives equal wire to a leaf inverter under
# the partition's clock pin, whose net also feeds the taps.
set leaf_nets {}
set leaf_y [snap_row [expr {$partition_bottom - $leaf_depth}]]
set index 0
foreach x $branch_x side {west east} {
  set half_net [new_clock_net tree_$side]
  add_cell clock_tree_$side $trunk_inverter $centre_x $tree_y $net $half_net
  set middle_net [new_clock_net middle_$side]
  add_cell clock_middle_$side $trunk_inverter [expr {($centre_x + $x) / 2}] $tree_y $half_net $middle_net
  foreach pin [lrange $clock_pins $index [expr {$index + 1}]] {
    set branch_net [new_clock_net branch_$index]
    add_cell clock_branch_$index $trunk_inverter $x $tree_y $middle_net $branch_net
    set leaf_net [new_clock_net leaf_$index]
    add_cell clock_leaf_$index $trunk_inverter [lindex $pin 0] $leaf_y $branch_net $leaf_net
    [lindex $pin 2] connect $leaf_net
    lappend leaf_nets $leaf_net
    incr index
  }
}

# Space the trunk and H-tree wires at twice the pitch of M6 and M7. They keep the minimum width, since
# twice the width is an even multiple of it, which the kit's rules forbid on these layers (M6.W.3, M7.W.3).
create_ndr -name clock_trunk -spacing $trunk_spacing_rule -width *1
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|tree|middle|branch|leaf)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Hand each of the top's sinks to the quadrant under the nearest partition. Flops and clock gates
# get taps of their own, so that the gates can be clocked earlier by their own delay.
set tap_sinks [dict create]
foreach kind {flops gates} {
  foreach iterm [set $kind] {
    lassign [pin_centre $iterm] x y
    dict lappend tap_sinks "[nearest_partition $clock_pins $x] $kind" $iterm
  }
}

# Pad each tap from the leaf net at its partition's clock pin, starting from a guess
set taps [dict create]
dict for {key iterms} $tap_sinks {
  lassign $key quadrant kind
  set tap_net [new_clock_net tap_${quadrant}_$kind]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set from [lindex $leaf_nets $quadrant]
  set start [list [lindex $clock_pins $quadrant 0] $leaf_y]
  set end [sink_centroid $iterms]
  set buffers [pad_chain pad_${quadrant}_$kind $clock_buffer $from $tap_net $start $end $initial_padding]
  dict set taps $key [dict create net $tap_net from $from start $start end $end buffers $buffers]
  puts [format "Tap %d %s: %d sinks about (%.1f, %.1f)" $quadrant $kind [llength $iterms] {*}$end]
}

# Build the trees below the taps alone. The gated nets are left out, so that each gate drives its
# flops directly.
set tree_nets [lmap key [dict keys $taps] {[dict get $taps $key net] getName}]

# Build on the clock layer's wire estimate, by which the trees are timed afterwards, rather than the
# platform's clock estimate, which is near M2's resistance
set_wire_rc -clock -layer $clock_wire_layer

# The builder's obstruction handling moved leaf buffers for sinks in the channels between partitions
# some 50 um away, which broke the clock slew there, so it is turned off.
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -apply_ndr none \
  -no_obstruction_aware \
  -dont_use_dummy_load

# Give each memory clock pin a buffer of its own beside the leaf buffer of its quadrant nearest to it,
# so that the memory is clocked with the registers around it
set memory_taps [dict create]
set memory_buffers {}
set index 0
foreach iterm $memory_pins {
  lassign [pin_centre $iterm] x y
  set tap [dict get $taps "[nearest_partition $clock_pins $x] flops"]
  set best ""
  set best_distance 1e9
  foreach sink [registers_of [sinks_below [dict get $tap net]]] {
    set driver [[[$sink getNet] getFirstOutput] getInst]
    lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  lassign [nearest_free $x $y] x y
  set memory_net [new_clock_net memory_$index]
  set buffer [add_cell clock_memory_$index $clock_buffer $x $y [[$best findITerm A] getNet] $memory_net]
  $iterm connect $memory_net
  lappend memory_buffers $buffer
  dict set memory_taps [$buffer getName] [dict get $tap net]
  puts [format "Memory pin %s/%s beside %s (%.1f um away)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
  incr index
}

# Legalise the new cells and time the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_clock_wires

# Aim every tap at the partitions' registers: the mean clock pin arrival plus their internal latency
set partition_arrivals [lmap pin $clock_pins {arrival [lindex $pin 2] max}]
set target [expr {[mean $partition_arrivals] + $partition_latency}]
puts [format "Partition clock pins at %s ps, target for the top's registers %.1f ps" \
  [join [lmap time $partition_arrivals {format %.1f $time}] {, }] $target]

# Delay the clock gates whose own branch is faster than most in their tap by at least half a buffer.
# A gate with a few flops is up to 30 ps faster than one with sixteen, so its flops would come early.
set stage [pad_stage $taps]
set delayed 0
dict for {key tap} $taps {
  lassign $key quadrant kind
  if {$kind ne "gates"} {
    continue
  }
  set ends {}
  foreach iterm [dict get $tap_sinks $key] {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    lappend ends [list $iterm [lindex [arrival_figures [registers_of [sinks_below $gated]]] 1]]
  }
  set median [lindex [lsort -real -index 1 $ends] [expr {[llength $ends] / 2}] 1]
  foreach end $ends {
    lassign $end iterm time
    set count [expr {round(($median - $time) / $stage)}]
    if {$count < 1} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set from [$iterm getNet]
    set gate_net [new_clock_net gate_$delayed]
    pad_chain gate_$delayed $clock_buffer $from $gate_net [list $x $y] [list $x $y] $count
    $iterm disconnect
    $iterm connect $gate_net
    puts [format "Gate %s: %.1f ps early, %d buffers" [[$iterm getInst] getName] [expr {$median - $time}] $count]
    incr delayed
  }
}
if {$delayed > 0} {
  detailed_placement
  estimate_clock_wires
}

# A memory buffer drives more load than a leaf buffer, so move each to the tree net within reach whose
# arrival, plus the buffer's own delay, comes closest to the mean of the registers in its tap
foreach inst $memory_buffers {
  set input [$inst findITerm A]
  set tap_net [dict get $memory_taps [$inst getName]]
  set average [lindex [arrival_figures [registers_of [sinks_below $tap_net]]] 1]
  set own [expr {[lindex [arrival_figures [sinks_below [[$inst findITerm Y] getNet]]] 1] - [arrival $input max]}]
  lassign [pin_centre $input] x y
  set best [$input getNet]
  set best_error [expr {abs([arrival $input max] + $own - $average)}]
  foreach net [tree_nets_below $tap_net] {
    set driver [$net getFirstOutput]
    lassign [pin_centre $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $memory_reach || [string match clock_memory_* [[$driver getInst] getName]]} {
      continue
    }
    set error [expr {abs([arrival $driver max] + $own - $average)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
  puts [format "%s on %s, about %.1f ps from its tap's mean" [$inst getName] [$best getName] $best_error]
}
estimate_clock_wires

# Set the padding of each tap from the delay of one padding buffer, until no count changes. Going from
# one buffer to two moves a tap by far more than one stage, because the second buffer takes over the
# long wire, so a tap can swing between two counts. A tap that comes back to a count it has tried
# takes the best count it has tried.
set tried [dict create]
for {set round 1} {$round <= $padding_rounds} {incr round} {
  set changed 0
  set stage [pad_stage $taps]
  dict for {key tap} $taps {
    lassign $key quadrant kind
    set buffers [dict get $tap buffers]
    lassign [arrival_figures [registers_of [sinks_below [dict get $tap net]]]] least average most spread
    dict set tried $key [llength $buffers] [expr {abs($target - $average)}]
    set count [expr {min($padding_limit, max(1, [llength $buffers] + round(($target - $average) / $stage)))}]
    if {$count != [llength $buffers] && [dict exists $tried $key $count]} {
      set count [lindex [lsort -real -stride 2 -index 1 [dict get $tried $key]] 0]
    }
    puts [format "Round %d, tap %d %s: mean %.1f ps, spread %.1f ps, %d padding buffers of %.1f ps, next %d" \
      $round $quadrant $kind $average $spread [llength $buffers] $stage $count]
    if {$count != [llength $buffers]} {
      remove_chain $buffers
      set buffers [pad_chain pad_${quadrant}_$kind $clock_buffer [dict get $tap from] [dict get $tap net] \
        [dict get $tap start] [dict get $tap end] $count]
      dict set taps $key buffers $buffers
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_clock_wires
}
if {$changed} {
  puts "Warning: padding still changing after $padding_rounds rounds"
}

# Keep the hand-placed cells where they are
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
global_connect

write_db $build/cts.odb

# Report the tree at this corner
report_clock_tree $target $partition_latency $build/reports/clock_tree.txt
