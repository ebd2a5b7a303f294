# SLVT share of a level's cells

source scripts/open_layout.tcl
set most_share 0.32

# Count every standard cell but taps, fill and decaps, and the SLVT ones among them
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt $design: no standard cells in $layout"
  exit 1
}

# Judge the share
set share [expr {double($slvt) / $cells}]
set passed [expr {$share <= $most_share}]
puts [format "%s slvt %s: %d of %d cells are SLVT, %.1f%%, at most %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] \
  $design $slvt $cells [expr {100 * $share}] [expr {100 * $most_share}]]
exit [expr {!$passed}]
