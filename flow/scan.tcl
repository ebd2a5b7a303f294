# Scan flop replacement

source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for the scan flop of like drive, since OpenROAD's scan_replace crashes on ASAP7.
# The chains are stitched after placement. Until then each scan input takes its own flop's output,
# so that it is timed rather than left open.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan flop $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Stop on any other register, which would escape the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "Scan flops: $swapped"

write_db $build/scan.odb
