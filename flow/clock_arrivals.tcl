# Clock arrival report

# Write the clock arrival at every register of the level, at each loaded corner, to a report, and
# the insertion delay at SS to clock_latency.txt for the top: mean, min and max in ps, nothing else.
# Late arrivals carry the late derate.
# Port registers are measured by their arrival midway between early and late, against the mean of
# all registers, as sign-off does. Clock gates and macros are no registers here.
proc write_clock_arrivals {reports label} {
  global corners
  sta::worst_slack_cmd max

  # Collect the registers
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend registers $pin
  }

  # Find the registers on port paths. The test controls are held by case analysis and left out.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set port_cells [concat \
    [get_fanout -from $inputs -flat -only_cells -endpoints_only -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled]]
  set port_names {}
  foreach cell $port_cells {
    dict set port_names [get_full_name $cell] 1
  }

  # Read the early and late arrival of the rising clock edge at each register and corner
  set arrivals {}
  foreach pin $registers {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set corner [lindex [$path tag] 1]
        dict set arrivals [get_full_name $pin] $corner $side [expr {[$path arrival] * 1e12}]
      }
      $paths finish
    }
  }

  # Sum up each corner
  set output [open $reports/clock_arrivals.txt w]
  puts $output "Clock arrivals at [llength $registers] registers, [dict size $port_names] on port paths, $label, in ps"
  set summary {}
  foreach corner $corners {
    set late {}
    set middle {}
    dict for {pin sides} $arrivals {
      lappend late [dict get $sides $corner max]
      dict set middle $pin [expr {([dict get $sides $corner min] + [dict get $sides $corner max]) / 2}]
    }
    set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]
    set worst_name ""
    set worst 0.0
    dict for {pin time} $middle {
      set instance [file dirname $pin]
      if {[dict exists $port_names $instance] && abs($time - $mean) >= abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_name $instance
      }
    }
    set line [format "%s late mean %.1f min %.1f max %.1f, port register furthest from the mean arrival %.1f: %+.1f (%s)" \
      $corner $mean_late [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean $worst $worst_name]
    puts $output $line
    puts $line
    dict set summary $corner [list $mean_late [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  close $output

  # Give the top the insertion delay at SS
  lassign [dict get $summary SS] mean minimum maximum
  set output [open $reports/clock_latency.txt w]
  puts $output [format "mean %.1f" $mean]
  puts $output [format "min %.1f" $minimum]
  puts $output [format "max %.1f" $maximum]
  close $output
}
