# Flat read planner with parasitics

source flow/kit.tcl
sta::set_thread_count 1
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(MODE)
set clocks $::env(CLOCKS)
set partitions {u_group0 u_group1 u_group2 u_group3}
set reports $::env(REPORTS)
file mkdir $reports

# Stop at the first input that is missing or a setting that is not known, since the check cannot run without it
proc refuse {item detail} {
  puts "FAIL $item: $detail"
  exit 1
}
if {$corner ni {SS FF TT}} {
  refuse corner "$corner is not one of SS, FF and TT"
}
if {$clocks ni {propagated ideal}} {
  refuse clocks "CLOCKS is $clocks, not propagated or ideal"
}
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set top_spef [string map [list "{corner}" $corner] $::env(TOP_SPEF)]
set partition_spef [string map [list "{corner}" $corner] $::env(PARTITION_SPEF)]
set sdc_files $::env(SDC)
foreach file [concat $top_netlist $partition_netlist $top_spef $partition_spef $sdc_files] {
  if {![file readable $file]} {
    refuse input "$file is missing"
  }
}
puts "Flat read_planner at $corner in $mode mode, $clocks clocks"

# Read one corner, cells ahead of the macros so that ps and fF hold
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Link the top through the four copies of the partition netlist
read_verilog $top_netlist
read_verilog $partition_netlist
link_design read_planner
foreach partition $partitions {
  set found [get_cells -quiet $partition]
  if {$found eq "" || ![get_property $found is_hierarchical]} {
    refuse link "$partition is not linked to the partition netlist"
  }
  set count [llength [get_cells -quiet $partition/*]]
  if {$count == 0} {
    refuse link "$partition has no cells"
  }
  puts "Linked $partition with $count cells"
}

# Every leaf cell has a timing view, except the taps, fill and decaps, which have no timing
set missing {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  set cell [$instance cell]
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
    dict incr missing [$cell name]
  }
}
$iterator finish
if {[dict size $missing]} {
  refuse link "cells without a timing view: $missing"
}
puts "Linked $leaves leaf cells"

# Parasitics of the top, and of the partition for each copy
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# Every driver that has a load carries parasitics. A driver with no load, such as an unused SRAM
# output or descriptor bit, has no net in the SPEF and is passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set lines [split $text "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
if {$first < 0 || $second < $first} {
  refuse parasitics "report_parasitic_annotation gave no driver counts"
}
set partial [lindex [regexp -inline {\d+} [lindex $lines $second]] 0]
set bare {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$second - 1}]] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    refuse parasitics "unannotated driver $name is not a pin of the design"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial > 0} {
  refuse parasitics "[llength $bare] loaded drivers without parasitics (first [lrange $bare 0 4]), $partial partly annotated"
}
puts "Parasitics on every loaded net"

# Constraints of the mode. Once the tree is built the SDC takes its budgets from the mean clock arrival.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
source flow/strict_sdc.tcl
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose SE is held high, as scan_en holds it in shift
# mode, so SE is held low at every gate to keep the registers behind the gates clocked.
if {$mode eq "shift" && [llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# Every register clocked and every endpoint constrained. The notes on the SE pins held low above are expected.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [sta::redirect_string_end]
set problems {}
foreach line [split $text "\n"] {
  if {[string trim $line] ne "" && ![regexp {^Warning 1521: .*/SE\.$} $line]} {
    lappend problems [string trim $line]
  }
}
if {[llength $problems]} {
  set output [open $reports/check_setup_${corner}_$mode.txt w]
  puts $output [join $problems "\n"]
  close $output
  refuse constraints "[lindex $problems 0], see $reports/check_setup_${corner}_$mode.txt"
}
puts "Every register clocked and every endpoint constrained"
