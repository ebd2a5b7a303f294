# Flat setup and hold

source scripts/flat_load.tcl

# Worst and total negative slack of every path group
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures $check [list $worst $total]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${corner}_${mode}_$check.txt
}

# Report both checks, then fail on a negative slack
set failed 0
dict for {check values} $figures {
  lassign $values worst total
  if {$worst > 1e20} {
    puts "FAIL $check $corner $mode: no path was timed"
    set failed 1
    continue
  }
  set passed [expr {$worst >= 0}]
  puts [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, see %s" [expr {$passed ? "PASS" : "FAIL"}] $check \
    $corner $mode $worst $total $reports/${corner}_${mode}_$check.txt]
  if {!$passed} {
    set failed 1
  }
}
exit $failed
