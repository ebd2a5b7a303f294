# Fast view for hold

# write_timing_model takes each clock-to-output arc from its latest path, which can be a reset path,
# and each hold constraint from its own reading of the paths. The FF view serves hold checks alone,
# so its arcs are corrected from this session's own paths. Run T13 read hold at a partition's credit
# outputs 13 ps better through the plain view than through its netlist.
set late_view $build/${design}_FF_late.lib
write_timing_model -library_name ${design}_FF -cell_name $design $late_view

# Collect the ports, the clock left out
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] eq "clk"} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  } elseif {[get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}

# Read the hold requirement at each input from the clock pin with the derates, as the level's own
# hold check does. A path end is read before the next search, which frees it.
set corrections $build/${design}_FF_hold.txt
set writer [open $corrections w]
foreach port $inputs {
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay min -${edge}_from $port]
    if {[llength $ends] && [[lindex $ends 0] is_check]} {
      set end [lindex $ends 0]
      set start [[[$end path] start_path] arrival]
      set need [expr {[$end target_clk_delay] + [$end margin] - ([$end data_arrival_time] - $start)}]
      puts $writer [format "hold %s %s %.4f" [get_full_name $port] $edge [expr {$need * 1e12}]]
    }
  }
}

# Read the earliest arrival at each output without derates, since the level above derates the arc
# itself, at the load that the SDC sets. The clock port has no driver here, so arrivals count from its pin.
set view_load 4.0
unset_timing_derate
set_load $view_load [all_outputs]
foreach port $outputs {
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay min -${edge}_to $port]
    if {[llength $ends]} {
      set early [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
      puts $writer [format "output %s %s %.4f %.3f" [get_full_name $port] $edge $early $view_load]
    }
  }
}
close $writer

# Write the view with the corrected arcs
puts [exec python3 flow/hold_view.py $late_view $corrections $out/${design}_FF.lib]
