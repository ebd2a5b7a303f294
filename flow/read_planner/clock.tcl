# Clock tree helpers

# Centre of an instance pin in um
proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc snap_row {y} {
  return [expr {round($y / 0.27) * 0.27}]
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Point at a distance along a path of straight legs
proc point_on {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# A buffer fits where a row runs and no macro or its keep-out lies
proc is_free {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$x < [$core xMin] / double($dbu) + 2.0 || $x > [$core xMax] / double($dbu) - 2.0 ||
      $y < [$core yMin] / double($dbu) || $y > [$core yMax] / double($dbu) - 0.27} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($dbu) - $macro_halo - 1.0 && $x < [$box xMax] / double($dbu) + $macro_halo + 1.0 &&
        $y > [$box yMin] / double($dbu) - $macro_halo - 0.3 && $y < [$box yMax] / double($dbu) + $macro_halo} {
      return 0
    }
  }
  return 1
}

# First free point at or beyond a distance along a path, with the distance reached
proc free_point_on {path distance} {
  set length [path_length $path]
  while {$distance <= $length} {
    lassign [point_on $path $distance] x y
    if {[is_free $x $y]} {
      return [list $x $y $distance]
    }
    set distance [expr {$distance + 0.5}]
  }
  error "no free site on the clock path beyond $distance um"
}

# Nearest free point to another, searched on growing squares
proc nearest_free {x y} {
  for {set radius 0.5} {$radius < 40.0} {set radius [expr {$radius + 0.5}]} {
    for {set step [expr {-$radius}]} {$step <= $radius} {set step [expr {$step + 0.5}]} {
      foreach {dx dy} [list $step -$radius $step $radius -$radius $step $radius $step] {
        if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  error "no free site within 40 um of ($x, $y)"
}

# Nets take a suffix, since Yosys and the extractor refuse a net that shares its name with a cell
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] clock_${name}_net]
  $net setSigType CLOCK
  return $net
}

# Centre a cell on a point, left for detailed placement to legalise
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {round(($x - [[$inst getMaster] getWidth] / 2.0 / $dbu) / 0.054) * 54}]
  set bottom [expr {round([snap_row $y] * $dbu)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Add a cell at a point between an input and an output net
proc add_cell {name master_name x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      [$inst findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "OUTPUT" ? $output : $input}]
    }
  }
  return $inst
}

proc nearest_partition {clock_pins x} {
  set best 0
  set index 0
  foreach pin $clock_pins {
    if {abs([lindex $pin 0] - $x) < abs([lindex $clock_pins $best 0] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}

proc sink_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Chain of padding buffers from one net to another. The first sits at the start and drives the wire to
# the end, where the others follow at the padding pitch, so that one buffer more or less changes the
# delay by about one buffer.
proc pad_chain {name master from to start end count} {
  global pad_spacing
  lassign $start x0 y0
  lassign $end x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set buffers {}
  set net $from
  for {set index 0} {$index < $count} {incr index} {
    set back [expr {$index == 0 ? $distance : min($distance, ($count - 1 - $index) * $pad_spacing)}]
    set share [expr {$distance > 0 ? 1.0 - $back / $distance : 0.0}]
    set output [expr {$index == $count - 1 ? $to : [new_clock_net ${name}_$index]}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    lappend buffers [add_cell clock_${name}_$index $master $x $y $net $output]
    set net $output
  }
  return $buffers
}

# Delay that one more padding buffer adds, from the buffers after the first in every chain
proc pad_stage {taps} {
  set total 0.0
  set count 0
  dict for {key tap} $taps {
    set buffers [dict get $tap buffers]
    if {[llength $buffers] > 1} {
      set total [expr {$total + [arrival [[lindex $buffers end] findITerm Y] max] - [arrival [[lindex $buffers 1] findITerm A] max]}]
      incr count [expr {[llength $buffers] - 1}]
    }
  }
  if {$count == 0} {
    error "no padding chain is longer than one buffer, so the delay of one cannot be measured"
  }
  return [expr {$total / $count}]
}

# Remove a padding chain and the nets inside it
proc remove_chain {buffers} {
  foreach inst [lrange $buffers 0 end-1] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy [lindex $buffers end]
}

# Clock pins of the registers and memories below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $found
}

# Estimate wires, the trunk and the H-tree on the layers that they are routed on and the rest of the
# tree on the clock layer
proc estimate_clock_wires {} {
  global clock_wire_layer trunk_wire_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set_wire_rc -clock -layers $trunk_wire_layers
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk|tree|middle|branch|leaf)_} [$net getName]]} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
  set_wire_rc -clock -layer $clock_wire_layer

  # Time afresh, since arrivals beside cells that were removed can be left stale
  sta::delays_invalid
  sta::arrivals_invalid
}

# Late or early arrival of the rising clock at an instance pin, in ps
proc arrival {iterm side} {
  sta::find_timing
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Least, mean and greatest late arrival over pins, and the spread
proc arrival_figures {iterms} {
  set times [lmap iterm $iterms {arrival $iterm max}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  return [list $least [mean $times] $most [expr {$most - $least}]]
}

proc registers_of {iterms} {
  set found {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# The net and the nets below it that buffers and inverters drive
proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isCore] || [[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[tree_nets_below [$output getNet]]
    }
  }
  return $found
}

# Every input pin on the clock network below a net, down to the registers and memories
proc clock_pins_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend found $iterm
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_pins_below [$output getNet]]
      }
    }
  }
  return $found
}

proc slew {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

# Print a line and keep it in the report
proc report_line {channel text} {
  puts $text
  puts $channel $text
}

# Arrivals at the partitions, the taps, the top's registers and memories, the port registers and the
# worst clock slew at the loaded corner, the partitions' registers taken at their clock pin plus their
# internal latency. The target arrival of the top's registers can be left empty.
proc report_clock_tree {target partition_latency file} {
  global corner
  set block [ord::get_db_block]
  set channel [open $file w]
  report_line $channel "Clock tree at $corner, late arrivals with derates, in ps"

  # Partition clock pins
  set partitions {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      set iterm [$inst findITerm clk]
      lappend partitions $iterm
      report_line $channel [format "partition %s clock pin: %.1f late, %.1f early, slew %.1f" \
        [$inst getName] [arrival $iterm max] [arrival $iterm min] [slew $iterm]]
    }
  }
  lassign [arrival_figures $partitions] least average most spread
  report_line $channel [format "partition clock pins: mean %.1f, spread %.1f" $average $spread]

  # Taps
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[string match clock_tap_* [$net getName]]} {
      set registers [registers_of [sinks_below $net]]
      lassign [arrival_figures $registers] least average most spread
      report_line $channel [format "%s: %d registers, %.1f to %.1f, mean %.1f, spread %.1f" \
        [$net getName] [llength $registers] $least $most $average $spread]
    }
  }

  # Clock gates, from their clock pin to their registers
  set lags {}
  set buffered 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set registers [sinks_below $gated]
    if {[llength $registers] != [llength [$gated getITerms]] - 1} {
      incr buffered
    }
    lappend lags [expr {[lindex [arrival_figures $registers] 1] - [arrival [$inst findITerm CLK] max]}]
  }
  report_line $channel [format "clock gates: %d, %d with buffers below, registers %.1f to %.1f after the gate, mean %.1f" \
    [llength $lags] $buffered [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [mean $lags]]

  # The top's registers and memories
  set registers {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "channel_group"} {
      continue
    }
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers [$inst findITerm CLK]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$master isBlock] && [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend memories $iterm
      }
    }
  }
  lassign [arrival_figures $registers] least average most spread
  set line [format "top registers: %d, %.1f to %.1f, mean %.1f, spread %.1f" [llength $registers] $least $most $average $spread]
  if {$target ne ""} {
    append line [format ", mean %+.1f from the target %.1f" [expr {$average - $target}] $target]
  }
  report_line $channel $line
  foreach iterm $memories {
    report_line $channel [format "memory %s/%s: %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [arrival $iterm max]]
  }

  # Port registers, the partitions' ones taken at their clock pin plus their internal latency
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getName]
    }
  }
  set cells [concat [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]]
  set top_times [dict create]
  set times [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] eq "channel_group"} {
      dict set times [$inst getName] [expr {[arrival [$inst findITerm clk] max] + $partition_latency}]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set top_times [$inst getName] [arrival [$inst findITerm CLK] max]
      dict set times [$inst getName] [dict get $top_times [$inst getName]]
    }
  }
  foreach {label group} [list "top port registers" $top_times "port registers with the partitions at pin plus [format %.1f $partition_latency]" $times] {
    set average [mean [dict values $group]]
    set deviation [tcl::mathfunc::max {*}[lmap time [dict values $group] {expr {abs($time - $average)}}]]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $group]] - [tcl::mathfunc::min {*}[dict values $group]]}]
    report_line $channel [format "%s: %d, mean %.1f, spread %.1f, at most %.1f from the mean" \
      $label [dict size $group] $average $spread $deviation]
  }
  set order [lsort -real -stride 2 -index 1 $times]
  foreach {name time} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
    report_line $channel [format "  %s %.1f" $name $time]
  }

  # Worst clock slew
  set worst 0.0
  set worst_pin ""
  foreach iterm [clock_pins_below [[$block findBTerm clk] getNet]] {
    set value [slew $iterm]
    if {$value > $worst} {
      set worst $value
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  report_line $channel [format "worst clock slew %.1f at %s" $worst $worst_pin]

  close $channel
}
