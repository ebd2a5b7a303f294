# Worst slack of named register-to-register path groups

source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Groups of the level: name, launching registers, capturing registers
set groups(channel_group) {
  arbiter_loop        {u_channel*.u_arbiter.*}          {u_channel*.u_arbiter.*}
  lookahead_to_arbiter {u_channel*.g_die*.u_lookahead.*} {u_channel*.u_arbiter.*}
  arbiter_to_lookahead {u_channel*.u_arbiter.*}          {u_channel*.g_die*.u_lookahead.*}
  lookahead_loop      {u_channel*.g_die*.u_lookahead.*} {u_channel*.g_die*.u_lookahead.*}
}
set groups(read_planner) {
  scheduler_loop      {u_scheduler.*}                   {u_scheduler.*}
  pool_to_scheduler   {u_pool.*}                        {u_scheduler.*}
  scheduler_to_pool   {u_scheduler.*}                   {u_pool.*}
  pool_loop           {u_pool.*}                        {u_pool.*}
}

# Report each group's worst path at the slow corner, with derates and uncertainty in
set failed 0
foreach {name from to} $groups($design) {
  set launch [get_cells -quiet $from]
  set capture [get_cells -quiet $to]
  if {![llength $launch] || ![llength $capture]} {
    puts "FAIL $name: no register matches $from or $to"
    incr failed
    continue
  }
  set paths [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL $name: no timed path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "PATH %-22s %7.1f ps  %s -> %s" $name $slack $start $end]
}
exit [expr {$failed != 0}]
