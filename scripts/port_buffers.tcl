# Port buffers across the hierarchy

source flow/kit.tcl
suppress_msg 1212

# Stop at the first input that is missing, since the check cannot run without it
proc refuse {item detail} {
  puts "FAIL $item: $detail"
  exit 1
}
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
foreach file [list $top_netlist $partition_netlist] {
  if {![file readable $file]} {
    refuse input "$file is missing"
  }
}

# Link the top through the four copies of the partition netlist
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design read_planner
foreach partition {u_group0 u_group1 u_group2 u_group3} {
  set found [get_cells -quiet $partition]
  if {$found eq "" || ![get_property $found is_hierarchical]} {
    refuse link "$partition is not linked to the partition netlist"
  }
}

# Leaf cells that drive an output port or that an input port meets first, read flat through the
# partitions' ports
proc first_cells {port} {
  set direction [get_property $port direction]
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    return {}
  }
  set cells {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} {
      lappend cells [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    }
  }
  $pins finish
  return $cells
}

# Every port that switches meets a buffer or an inverter first. The clock port drives the tree, a port that no cell
# reads is unused, and an output that a tie cell drives is constant.
set clock_ports [get_ports clk]
set checked 0
set unbuffered {}
foreach port [get_ports *] {
  if {$port in $clock_ports} {
    continue
  }
  set cells [first_cells $port]
  if {[llength $cells] == 0 || [lsearch -not -glob $cells TIE*] < 0} {
    continue
  }
  incr checked
  foreach name $cells {
    if {![string match BUF* $name] && ![string match INV* $name]} {
      lappend unbuffered "[get_full_name $port] ($name)"
      break
    }
  }
}
if {$checked == 0} {
  refuse ports "no port that switches was found"
}

# Judge the ports
if {[llength $unbuffered]} {
  puts "FAIL ports: [llength $unbuffered] of $checked ports meet a cell other than a buffer or an inverter first,\
    among them [join [lrange $unbuffered 0 4] {, }]"
  exit 1
}
puts "PASS ports: each of $checked ports that switch meets a buffer or an inverter first, read flat through the partitions"
