# Placed timing and design report

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Setup and hold at the slow corner, with derates, uncertainty and scan flops in
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $wns $tns $hold]

# Cell counts and areas by kind, utilisation as cells without fill, taps included, and macros over the core
report_design_area
report_cell_usage -verbose -file $reports/cells.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 flops 0 gates 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $reports/summary.txt w]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells %d (flops %d, clock gates %d, buffers and inverters %d, SLVT %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
  [dict get $counts slvt] [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, utilisation %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS, placed, ideal clocks" $wns $tns $hold]
close $summary
puts [exec cat $reports/summary.txt]
write_def $build/placed.def
write_db $build/placed.odb
