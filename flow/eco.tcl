# Timing ECO on the routed layout

set corners {SS FF}
source flow/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set clock_tree_built 1
set output [open $reports/eco.txt w]
if {![info exists setup_repair_limits]} {
  set setup_repair_limits {-repair_tns 100}
}

# Extract a routed database in a session of its own, since extraction drops the router's patches and
# the detailed router then finds the untouched nets broken. Time it at both corners.
proc time_routed {database spef} {
  global corners design mode
  exec env INPUT=$database SPEF=$spef openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  foreach view $corners {
    read_spef -corner $view $spef
  }
  read_sdc constraints/$design.$mode.sdc
}

# Worst setup at SS, and worst hold at either corner with the test controls free and the input
# exceptions lifted, since shift mode times those paths (the scan chains, and the reset through the
# synchronizer's bypass)
proc worst_slacks {} {
  global design mode
  set setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -hold -from [all_inputs]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene FF] min], \
    [sta::worst_slack_scene [sta::find_scene SS] min]) * 1e12}]
  read_sdc constraints/$design.$mode.sdc
  return [list $setup $hold]
}

# Pins over their slew limit on the extracted layout, from the timing report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "slew violations reported, but none read from the report"
  }
  return $pins
}

# Drive strength in a cell name, such as 2 in INVx2, 0.67 in INVxp67 or 1.5 in NAND2x1p5
proc drive_strength {name} {
  if {![regexp {x(\d*)p?(\d*)[a-z]*_ASAP7} $name -> whole fraction]} {
    return -1
  }
  if {$whole eq ""} {
    return [expr {double("0.$fraction")}]
  }
  if {$fraction eq ""} {
    return [expr {double($whole)}]
  }
  return [expr {double("$whole.$fraction")}]
}

# Partition masters, named by their abstracts
set partitions {}
foreach lef $::env(BLOCK_LEFS) {
  lappend partitions [file rootname [file tail $lef]]
}

# Repair once on the extracted layout, legalize, and route the changed nets again. Rerouting the
# changed nets cost about 20 ps of the slack that the repair had found, so setup takes a margin.
set database $::env(INPUT)
time_routed $database $build/eco_before.spef
lassign [worst_slacks] setup_worst hold_worst
set line [format "Before: worst setup %.1f ps at SS, worst hold %.1f ps" $setup_worst $hold_worst]
puts $line
puts $output $line
set slew_count [sta::max_slew_violation_count]
puts "Slew violations on the extracted layout: $slew_count"
if {$setup_worst >= 0.0 && $hold_worst >= 0.0 && $slew_count == 0} {
  close $output
  write_db $build/eco.odb
  exit
}

# Record every cell's master, so that only the cells that the repair adds or resizes move
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair slew and capacitance on the extracted layout first. Then repair setup by sizing alone, since
# rebuffering needs the global routes of the nets it splits, which a routed database no longer has,
# and within the level's bounds on setup repair. Pin swaps are left out, since a swapped cell keeps its
# master and so its old wires. Hold takes a small margin for the nets routed again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Upsize the driver of each net that is still over its slew limit on the extracted wires, one drive
# strength at a time. repair_design has no estimate of routed wires here and sees pin loads alone, so
# T16 kept a 106 um net from the band to a partition's rsp_ready pin at 353 ps against 320 ps.
for {set round 0} {$round < 4} {incr round} {
  set violators [slew_violators]
  if {[llength $violators] == 0} {
    break
  }
  foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      puts "Slew at $pin_name: a port"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Slew at $pin_name: no driving cell pin"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {$master in $partitions} {
      puts "Slew at $pin_name: driven by a partition"
      continue
    }
    regexp {^(.*?x)[0-9p]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> family flavor
    set present [drive_strength $master]
    set chosen ""
    set chosen_strength 0
    foreach cell [get_lib_cells */${family}*${flavor}] {
      set name [get_name $cell]
      set strength [drive_strength $name]
      set excluded 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {!$excluded && $strength > $present && ($chosen eq "" || $strength < $chosen_strength)} {
        set chosen $name
        set chosen_strength $strength
      }
    }
    if {$chosen eq ""} {
      puts "Slew at $pin_name: $master has no stronger size"
      continue
    }
    puts "Slew at $pin_name: [get_full_name $inst] from $master to $chosen"
    replace_cell [get_full_name $inst] $chosen
  }
}
puts "Slew violations after upsizing: [sta::max_slew_violation_count]"
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$setup_worst < 0.0} {
  if {[llength $setup_only_cells]} {
    unset_dont_use $setup_only_cells
  }
  repair_timing -setup -setup_margin 15 {*}$setup_repair_limits -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
  if {[llength $setup_only_cells]} {
    set_dont_use $setup_only_cells
  }
}

# The repair after the tree keeps every net that joins a port to partition pins alone out of repair,
# since a channel port lies over its partition. A port outside the partitions (the scan inputs on the
# west edge) has its net cross the band, where a hold buffer finds rows, so the mark is lifted from
# those nets for hold repair. T10 missed hold by 1.8 ps on one of them.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend partition_boxes [$inst getBBox]
  }
}
set lifted 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  set inside 0
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    $net setDoNotTouch 0
    incr lifted
  }
}
puts "Lifted the repair mark from $lifted port nets outside the partitions"

# Give the inputs outside the partitions 20 ps more hold margin. Flat timing launches them from the
# mean arrival over every register of the die, which lies before the top's own mean, and reads the
# partitions without their views' simplifications. Run T12 missed flat hold by 11.5 ps at scan_in[2]
# into u_group0 and by 4.5 ps at cmd_valid while the top's own timing met hold. The scan inputs take
# 30 ps, since T13 still missed flat hold by 1.3 ps at scan_in[3] with 20.
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports {cmd_valid cmd_data[*] rel_ready}]
set_input_delay {*}[at_mean_arrival core_clk] -min -30 [get_ports {scan_in[*]}]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [all_inputs]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_sdc constraints/$design.$mode.sdc

# Legalize the new and resized cells with every other cell locked in place. A cell that only changed
# its threshold voltage keeps its place and wires, since the flavors share one footprint and pin layout.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] ne $master && \
      [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $original $name] 0] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
    incr swapped
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    continue
  }
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $original $name] 1]
  }
}

# Route every net of a changed cell again from scratch
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental router counts the routed wires around the changed nets, and in T17 it stopped on
# congestion (GRT-0116) with 120 cells moved and a clean global route before. The detailed router
# settles such overflow, and what it cannot settle it reports as routing violations below.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/route_drc.rpt] && ![file exists $reports/route_drc_before_eco.rpt]} {
  file rename $reports/route_drc.rpt $reports/route_drc_before_eco.rpt
}
write_db $build/eco_placed.odb

# Route in a session of its own. The router can stop on a pin that has no access point (DRT-1231), on a
# net that the repair left alone, and a second route in the same session inherits the first one's
# state. The cell of each such pin has its wires destroyed, and the route runs again in a new session,
# at most three times.
set blocked $build/eco_blocked.txt
close [open $blocked w]
for {set attempt 1} {1} {incr attempt} {
  set log $build/logs/eco_route_$attempt.log
  set failed [catch {exec env INPUT=$build/eco_placed.odb OUTPUT=$build/eco.odb BLOCKED=$blocked \
    DRC=$reports/route_drc.rpt openroad -exit -no_init -no_splash flow/eco_route.tcl > $log 2>@1}]
  set reader [open $log]
  set text [read $reader]
  close $reader
  if {!$failed && [regexp {Routing violations: (\d+)} $text -> violations]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $pins] == 0} {
    error "routing of the ECO failed, see $log"
  }
  set listed [open $blocked a]
  foreach {match pin} $pins {
    puts $listed [string range $pin 0 [string last / $pin]-1]
    puts "No access point at $pin, so its cell's nets are routed again"
  }
  close $listed
}
set line "Repair: [llength $changed] cells added or resized, $swapped changed threshold voltage alone,\
  [dict size $nets] nets routed again, $attempt routing runs, $violations routing violations"
puts $line
puts $output $line

# Time the routed result
time_routed $build/eco.odb $build/eco_after.spef
lassign [worst_slacks] setup_worst hold_worst
set line [format "After: worst setup %.1f ps at SS, worst hold %.1f ps" $setup_worst $hold_worst]
puts $line
puts $output $line
close $output
