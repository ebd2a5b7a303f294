# Clock insertion delay and port register skew

if {$::env(CLOCKS) ne "propagated"} {
  puts "FAIL clocks: insertion delay needs propagated clocks, not $::env(CLOCKS)"
  exit 1
}
source scripts/flat_load.tcl
set most_insertion 600.0
set most_skew 100.0

# Late arrival of the active edge at every register's clock pin, from the clock's edge at the clk port
sta::worst_slack_cmd max
set clock [lindex [all_clocks] 0]
set arrivals {}
foreach edge {rise fall} {
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
      puts "FAIL insertion $corner: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    dict set arrivals [get_full_name [$pin instance]] [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
  }
}
if {![dict size $arrivals]} {
  puts "FAIL insertion $corner: no register is clocked"
  exit 1
}

# Registers at the start or end of a path from or to a top-level port, other than the clock
set ports {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $from_inputs {
  set register [get_full_name [[get_property $path_end endpoint] instance]]
  if {[dict exists $arrivals $register]} {
    dict set ports $register [dict get $arrivals $register]
  }
}
set inputs [dict size $ports]
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
  -unique_paths_to_endpoint]
foreach path_end $to_outputs {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set register [get_full_name [$start instance]]
  if {[dict exists $arrivals $register]} {
    dict set ports $register [dict get $arrivals $register]
  }
}
if {$inputs == 0 || [dict size $ports] == $inputs} {
  puts "FAIL skew $corner: found $inputs registers after inputs and [expr {[dict size $ports] - $inputs}] before outputs"
  exit 1
}

# Write every register's arrival, the latest first
set sorted [lsort -real -decreasing -stride 2 -index 1 $arrivals]
set output [open $reports/insertion_$corner.txt w]
foreach {register arrival} $sorted {
  puts $output [format "%8.1f %s%s" $arrival $register [expr {[dict exists $ports $register] ? "  port" : ""}]]
}
close $output

# Judge the latest arrival and the spread over the port registers
set failed 0
lassign [lrange $sorted 0 1] latest_register latest
set earliest [lindex $sorted end]
set passed [expr {$latest <= $most_insertion}]
puts [format "%s insertion %s: %.1f ps at %s, at most %.0f ps, earliest %.1f ps over %d registers, see %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $latest $latest_register $most_insertion $earliest [dict size $arrivals] \
  $reports/insertion_$corner.txt]
if {!$passed} {
  set failed 1
}
# Skew is the spread of the same late arrivals, so the early and late derates do not widen it.
set sorted [lsort -real -stride 2 -index 1 $ports]
lassign [lrange $sorted 0 1] first_register first
lassign [lrange $sorted end-1 end] last_register last
set values [dict values $ports]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$last - $first}]
set passed [expr {$skew <= $most_skew}]
puts [format "%s skew %s: %.1f ps over %d port registers, from %.1f ps at %s to %.1f ps at %s, mean %.1f ps, at most %.0f ps" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $skew [dict size $ports] $first $first_register $last $last_register \
  $mean $most_skew]
if {!$passed} {
  set failed 1
}
exit $failed
