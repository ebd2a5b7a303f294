# Timing ECO on the routed layout

set corners {SS FF}
source flow/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Extract the routed layout in a session of its own, since extraction drops the router's patches and
# the detailed router then finds the untouched nets broken. Time it at both corners.
exec env SPEF=$build/eco_before.spef openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
foreach view $corners {
  read_spef -corner $view $build/eco_before.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set before [timing_summary]
puts "Routed, before the ECO\n$before"

# Find the worst setup at SS and hold at FF, hold also with the test controls free and the input
# exceptions lifted, since shift mode times those paths
set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [all_inputs]
set hold_worst [expr {min([sta::worst_slack_scene [sta::find_scene FF] min], \
  [sta::worst_slack_scene [sta::find_scene SS] min]) * 1e12}]
read_sdc constraints/$design.$mode.sdc
puts [format "Worst setup %.1f ps at SS, worst hold %.1f ps" $setup_worst $hold_worst]

set output [open $reports/eco.txt w]
puts $output "Before\n$before"
if {$setup_worst >= 0.0 && $hold_worst >= 0.0} {
  puts $output "No ECO: setup and hold are met"
  close $output
  write_db $build/eco.odb
  exit
}

# Record every cell's master and place, so that only the cells that the repair adds or resizes move
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extracted parasitics. Setup is repaired by sizing alone, since rebuffering needs the
# global routes of the nets it splits, which a routed database no longer has. Hold takes a small
# margin for the nets that are routed again.
global_route -start_incremental
if {$setup_worst < 0.0} {
  repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [all_inputs]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports scan_en]
read_sdc constraints/$design.$mode.sdc

# Legalize the new and resized cells with every other cell locked in place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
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
    $inst setPlacementStatus [lindex [dict get $original $name] 2]
  }
}
puts "[llength $changed] cells added or resized"

# Route again every net of a changed cell. Its old wire is destroyed, so the router starts afresh.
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
puts "[dict size $nets] nets routed again"
global_route -end_incremental
set_thread_count 8
file rename -force $reports/route_drc.rpt $reports/route_drc_before_eco.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "Routing violations after the ECO: [detailed_route_num_drvs]"

puts $output "[llength $changed] cells added or resized, [dict size $nets] nets routed again"
puts $output "Routing violations after the ECO: [detailed_route_num_drvs]"
close $output
write_db $build/eco.odb
