# Layout of one level

source flow/kit.tcl
set_thread_count 1

# Open a database, or a DEF on the kit's LEFs and, for the top, the partition's abstract
set layout $::env(LAYOUT)
if {![file readable $layout]} {
  puts "FAIL input: $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set partition_lef $::env(PARTITION_LEF)
  if {$partition_lef ne ""} {
    if {![file readable $partition_lef]} {
      puts "FAIL input: $partition_lef is missing"
      exit 1
    }
    read_lef $partition_lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {$design ni {channel_group read_planner}} {
  puts "FAIL input: $layout holds $design, not channel_group or read_planner"
  exit 1
}
