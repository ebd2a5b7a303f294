# Landing checks on a placed database

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set failures {}

# Every endpoint constrained in this mode. OpenSTA passes no clock edge through a clock gate whose SE
# is held high, as it is in shift mode, so the check holds SE low at each gate and the registers behind
# the gates stay clocked. Sign-off times them in shift mode itself. OpenSTA's notes on the
# overridden value (STA-1521) are expected and dropped.
if {$mode eq "shift"} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [string map {\\ {}} [$inst getName]]/SE]
    }
  }
}
check_setup -verbose > $reports/check_setup_$mode.txt
set report [open $reports/check_setup_$mode.txt]
set text {}
foreach line [split [read $report] "\n"] {
  if {[string trim $line] ne "" && ![string match "*STA-1521*" $line]} {
    lappend text $line
  }
}
close $report
set text [join $text "\n"]
if {$text ne ""} {
  lappend failures "check_setup in $mode mode:\n$text"
}
puts "Checked setup in $mode mode"

# Macros placed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
puts "Checked [llength $macros] macros"

# Every supply pin of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "[expr {$open_supplies - 20}] more supply pins are not on a supply net"
}
puts "Checked supply pins"

# Report every failure, then stop if there was one
set output [open $reports/check_$mode.txt w]
foreach failure $failures {
  puts $output "FAIL $failure"
}
if {$failures eq ""} {
  puts $output "PASS constraints, macros and supplies of $design in $mode mode"
}
close $output
if {$failures ne ""} {
  error "[llength $failures] landing checks failed, see $reports/check_$mode.txt"
}
