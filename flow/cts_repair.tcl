# Timing repair on the clock tree

set corners {SS FF}
set parasitics placement
source flow/load.tcl
set reports $build/reports
file mkdir $reports
puts "Before repair\n[timing_summary]"

# Give each load of a constant its own tie cell. Synthesis leaves one tie cell for the whole level,
# whose net the timer would find far too slow.
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
estimate_parasitics -placement

# Put a buffer between every input port and the logic that it meets directly, since sign-off wants a
# buffer at each port. The clock port already drives the tree, and a port that only feeds a hardened
# partition is left alone, since the partition buffers its own inputs and a buffer could only be
# placed away from the pin.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      incr port_buffers
      insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [sta::find_net [$net getName]] \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_net
      break
    }
  }
}
puts "Buffered $port_buffers input ports"

# Likewise put a buffer ahead of every output port that logic other than a buffer or an inverter drives
set output_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]] && \
        ![string match INV* [$master getName]]} {
      incr output_buffers
      insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [sta::find_net [$net getName]] \
        -buffer_name output_buffer_$output_buffers -net_name output_buffer_${output_buffers}_net
      break
    }
  }
}
puts "Buffered $output_buffers output ports"

# Keep the repairs of this and the later stages off the nets that join a port to partition pins alone.
# They lie over the partitions, where the top has no rows, so a hold buffer there finds no site and no
# pin access. The partition keeps its own hold margin on these inputs.
set partition_nets 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [llength [$net getITerms]] == 0} {
    continue
  }
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {$blocks_only} {
    $net setDoNotTouch 1
    incr partition_nets
  }
}
puts "Kept $partition_nets port nets to partitions out of repair"
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with the test controls free as in the placed repair, since the
# split clock gates lengthen their enable nets
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup with a little margin for routing. A level's settings may bound the repair in
# setup_repair_limits: each move at the top costs seconds of timing update, so the top repairs its worst
# endpoints for a bounded number of moves and leaves the rest to global routing and the ECO stage.
# SLVT cells are free during this repair alone where the level's settings allow them.
if {![info exists setup_repair_limits]} {
  set setup_repair_limits {-repair_tns 100}
}
if {[llength $setup_only_cells]} {
  unset_dont_use $setup_only_cells
}
repair_timing -setup -setup_margin 10 {*}$setup_repair_limits
if {[llength $setup_only_cells]} {
  set_dont_use $setup_only_cells
}

# Repair hold at both corners with a margin. Scan_en is left free meanwhile, and the hold exceptions
# on inputs are lifted, so that the paths that only shift mode times (scan chains, the tester's reset)
# are repaired too. The SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [all_inputs]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
read_sdc constraints/$design.$mode.sdc

# Legalize the new cells. A level's settings may widen the search in legalize_options, for buffers that
# the repair puts on nets over a hardened partition, where the top has no rows.
if {![info exists legalize_options]} {
  set legalize_options {}
}
detailed_placement {*}$legalize_options
check_placement -verbose
global_connect

# Report the slack at both corners
estimate_parasitics -placement
set summary [timing_summary]
puts "After repair\n$summary"
set output [open $reports/cts_repair.txt w]
puts $output $summary
close $output
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_repair_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_repair_hold.txt

write_db $build/cts_repair.odb
