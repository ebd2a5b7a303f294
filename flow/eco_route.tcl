# Detailed routing of an ECO round

source flow/load.tcl

# Destroy the wires of the cells whose pins an earlier attempt found no access point for
set block [ord::get_db_block]
set listed [open $::env(BLOCKED)]
foreach name [split [string trim [read $listed]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "blocked cell $name is not in the design"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing the nets of $name again"
}
close $listed

# Route on the flow's fixed count of threads
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(DRC) -verbose 1
puts "Routing violations: [detailed_route_num_drvs]"

write_db $::env(OUTPUT)
