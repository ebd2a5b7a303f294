# Fill, final checks and the hand-off files

set corners {SS FF}
source flow/load.tcl
source flow/clock_arrivals.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set failures {}

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Stop on a signal net with a load and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "Net [$net getName] is not routed"
  }
}
if {$unrouted > 0} {
  error "$unrouted nets are not routed"
}

# Count the markers that the router left and check the antenna rules. What fails here is reported in
# final.txt and left to sign-off, so that a layout with a few markers still gets its GDS.
set markers [regexp -all {violation type} [exec cat $reports/route_drc.rpt]]
if {$markers > 0} {
  lappend failures "$markers routing markers, see route_drc.rpt"
}
set antennas [check_antennas -report_file $reports/antenna_final.txt]
if {$antennas > 0} {
  lappend failures "$antennas nets break the antenna rules"
}

# Every supply pin on its net
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $reports/grid_$supply.txt} message]} {
    lappend failures "supply $supply: $message"
  }
}

# Write the database, the DEF and the netlist ahead of extraction, which drops the router's patches.
# The netlist leaves out taps and fillers, which have no function.
write_db $build/final.odb
write_def $build/final.def
set physical [list $tap_cell {*}$filler_cells]
write_verilog -remove_cells $physical $build/final.v

# Name the physical views that the GDS is merged from
set views [open $build/final.views w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  puts $views "lef [file normalize $lef]"
}
foreach gds $cell_gds {
  puts $views "gds [file normalize $gds]"
}
close $views

# Extract with the kit's rules, one set for every corner, and the cut resistances of its RC file.
# The rules give no via resistance, so the cuts take those of setRC.tcl.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef

# Time the extracted layout at both corners, with port budgets from the mean clock arrival
foreach view $corners {
  read_spef -corner $view $build/final.spef
}
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set summary [timing_summary]
puts "Extracted\n$summary"
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
write_clock_arrivals $reports "on the extracted layout"

# Sum up cells, area and utilization as the placed report does, taps in and fillers out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $filler_cells} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_cell} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set output [open $reports/final.txt w]
puts $output [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilisation %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $output $summary
foreach failure $failures {
  puts $output "FAIL $failure"
}
close $output
puts [exec cat $reports/final.txt]
