# Scan chain stitching

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell buffers apart from other cells
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

# Return the loads of a net, looking through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc is_port {object} {
  return [string match *_p_odb__dbBTerm $object]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Sort the scan inputs into chains of this level and chains that pass into a partition
set own_inputs {}
set through {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set partition_pins {}
  foreach load [loads_through_buffers [$bterm getNet]] {
    if {![is_port $load] && [[[$load getInst] getMaster] isBlock]} {
      lappend partition_pins $load
    }
  }
  if {$partition_pins eq ""} {
    lappend own_inputs $index
  } elseif {[llength $partition_pins] == 1} {
    dict set through $index [lindex $partition_pins 0]
  } else {
    error "scan_in\[$index\] reaches [llength $partition_pins] partition pins"
  }
}
if {[llength $own_inputs] != $scan_chains} {
  error "[llength $own_inputs] scan inputs of this level's own, $scan_chains chains planned"
}

# Find the constant that drives a scan output, behind its port buffers
proc constant_input {bterm} {
  set net [$bterm getNet]
  set stage [driver $net]
  while {$stage ne "NULL" && [is_buffer [$stage getInst]]} {
    foreach input [[$stage getInst] getITerms] {
      if {[$input isInputSignal]} {
        break
      }
    }
    set source [driver [$input getNet]]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set stage $source
  }
  error "[$bterm getName] is not driven by a constant through buffers"
}

# Pins lie on one edge. Chains take strips across that edge and walk lanes away from it and back.
set die [$block getDieArea]
set pin_x 0
set pin_y 0
foreach index $own_inputs {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set pin_x [expr {$pin_x + [$box xCenter] / double([llength $own_inputs])}]
  set pin_y [expr {$pin_y + [$box yCenter] / double([llength $own_inputs])}]
}
set distances [dict create \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}] \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
puts "Scan pins on the $edge edge"

# Position of a point along the edge and its depth from the edge
proc along {x y} {
  global edge
  return [expr {$edge in {south north} ? $x : $y}]
}

proc depth {x y} {
  global edge die
  switch $edge {
    south {return [expr {$y - [$die yMin]}]}
    north {return [expr {[$die yMax] - $y}]}
    west {return [expr {$x - [$die xMin]}]}
    east {return [expr {[$die xMax] - $x}]}
  }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst [along $x $y] [depth $x $y]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

# Give each chain a strip of equal flop count, in the order of its pins along the edge
set inputs_along {}
foreach index $own_inputs {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend inputs_along [list $index [along [$box xCenter] [$box yCenter]]]
}
set chain_inputs {}
foreach entry [lsort -real -index 1 $inputs_along] {
  lappend chain_inputs [lindex $entry 0]
}
set flops [lsort -real -index 1 $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  # Size the lanes so that lane changes and steps within a lane cost about the same wire
  set low [lindex $strip 0 1]
  set high [lindex $strip end 1]
  set depths [lsort -real [lmap flop $strip {lindex $flop 2}]]
  set area [expr {max(1.0, ($high - $low) * ([lindex $depths end] - [lindex $depths 0]))}]
  set lane_width [expr {sqrt(3.0 * $area / $size)}]
  set lanes [expr {max(2, 2 * round(($high - $low) / (2.0 * $lane_width)))}]

  # Walk even lanes away from the edge and odd lanes back, so the chain ends near its pins
  set keyed {}
  foreach flop $strip {
    lassign $flop inst position flop_depth
    set lane [expr {min($lanes - 1, int(($position - $low) * $lanes / max(1.0, $high - $low)))}]
    set key [expr {$lane % 2 ? -$flop_depth : $flop_depth}]
    lappend keyed [list $inst $lane $key]
  }
  lappend orders [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# Keep each synchronizer's second stage right behind its first, so no chain ends on a first stage
# and the first stage feeds nothing but its second.
set sync_first_pattern {*reset_sync.stage1*}
set sync_second_pattern {*reset_sync.stage2*}
set sync_pairs {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[string match $sync_first_pattern [plain_name $inst]]} {
    set prefix [string range [plain_name $inst] 0 [string first .stage1 [plain_name $inst]]]
    set second NULL
    foreach other $flops {
      set candidate [lindex $other 0]
      if {[string match $sync_second_pattern [plain_name $candidate]] && [string first $prefix [plain_name $candidate]] == 0} {
        set second $candidate
      }
    }
    if {$second eq "NULL"} {
      error "no second stage for [plain_name $inst]"
    }
    lappend sync_pairs [list $inst $second]
  }
}
foreach pair $sync_pairs {
  lassign $pair first second
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $orders $chain]
    set position [lsearch -exact $order $second]
    if {$position >= 0} {
      lset orders $chain [lreplace $order $position $position]
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position [lsearch -exact [lindex $orders $chain] $first]
    if {$position >= 0} {
      lset orders $chain [linsert [lindex $orders $chain] [expr {$position + 1}] $second]
    }
  }
}

# Stitch each chain from its scan input through its flops to its scan output
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [lindex $chain_inputs $chain]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [lindex $orders $chain] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set tied [constant_input [$block findBTerm "scan_out\[$index\]"]]
  lappend old_nets [$tied getNet]
  $tied disconnect
  $tied connect $previous
}

# Join the partitions' chains to the scan outputs that match their scan inputs
dict for {index pin} $through {
  set inst [$pin getInst]
  set partition_output [$inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
  if {[$partition_output getNet] eq "NULL"} {
    $partition_output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
  }
  set tied [constant_input [$block findBTerm "scan_out\[$index\]"]]
  lappend old_nets [$tied getNet]
  $tied disconnect
  $tied connect [$partition_output getNet]
}

# Remove the buffers and ties that fed nothing but the old scan inputs
set removed 0
set pending [lsort -unique [lmap net $old_nets {$net getName}]]
while {$pending ne ""} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set source [driver $net]
  if {$loads > 0 || $source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  if {![is_buffer $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "Removed $removed cells that fed only the old scan inputs"

# Trace every chain back out of the database and hold it to the order
proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

file mkdir $build/reports
set description [open $build/reports/scan_chains.txt w]
puts $description "# Scan chains of $design, stitched by flow/stitch.tcl on the globally placed database"
puts $description "# Parity odd means that scan_out gives the complement of the bit that scan_in took, since every SDFH flop inverts."
puts $description [format "%-6s %-12s %-13s %6s %7s %8s  %s  %s" chain scan_in scan_out flops parity wire_um first last]
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [lindex $chain_inputs $chain]
  set in_pin [$block findBTerm "scan_in\[$index\]"]
  set out_pin [$block findBTerm "scan_out\[$index\]"]
  set net [$in_pin getNet]
  set order {}
  set wire 0
  lassign [list [[$in_pin getBBox] xCenter] [[$in_pin getBBox] yCenter]] last_x last_y
  while 1 {
    set loads {}
    foreach load [loads_through_buffers $net] {
      if {[is_port $load] ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SI"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads on [$net getName]"
    }
    set load [lindex $loads 0]
    if {[is_port $load]} {
      break
    }
    set inst [$load getInst]
    lappend order $inst
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    set net [[$inst findITerm QN] getNet]
  }
  if {[$load getName] ne [$out_pin getName] || $order ne [lindex $orders $chain]} {
    error "chain $chain from scan_in\[$index\] does not trace back as stitched"
  }
  set wire [expr {$wire + abs([[$out_pin getBBox] xCenter] - $last_x) + abs([[$out_pin getBBox] yCenter] - $last_y)}]
  set length [llength $order]
  incr traced $length
  puts $description [format "%-6d %-12s %-13s %6d %7s %8.0f  %s  %s" $chain "scan_in\[$index\]" "scan_out\[$index\]" \
    $length [expr {$length % 2 ? "odd" : "even"}] [micron $wire] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
  puts [format "Chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um" $chain $index $index $length [micron $wire]]
}
if {$traced != $flop_count} {
  error "$traced flops on chains, $flop_count scan flops"
}

# Chains through the partitions
foreach index [lsort -integer [dict keys $through]] {
  set pin [dict get $through $index]
  set partition_input [[$pin getMTerm] getName]
  puts $description [format "through %-12s %-13s %s %s %s" "scan_in\[$index\]" "scan_out\[$index\]" \
    [plain_name [$pin getInst]] $partition_input [string map {scan_in scan_out} $partition_input]]
}

# Place of each synchronizer flop in its chain
foreach pair $sync_pairs {
  foreach inst $pair stage {first second} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set position [lsearch -exact [lindex $orders $chain] $inst]
      if {$position >= 0} {
        puts $description [format "sync %s %s chain %d position %d of %d" $stage [plain_name $inst] \
          $chain [expr {$position + 1}] [llength [lindex $orders $chain]]]
        puts "Synchronizer $stage stage [plain_name $inst]: chain $chain, flop [expr {$position + 1}]"
      }
    }
  }
}
close $description

write_db $build/stitch.odb
