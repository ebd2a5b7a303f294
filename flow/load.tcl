# Views and the previous database

source flow/kit.tcl
set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the timing views of one corner, or of every corner that the stage names in corners.
# Cells go ahead of macros so that ps and fF hold.
if {![info exists corners]} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
source $kit/liberty_suppressions.tcl
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view]
  }
  foreach lib [concat $cell_libs($view) $macro_libs] {
    read_liberty {*}$corner_option $lib
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty {*}$corner_option [string map [list _SS.lib _$view.lib] $lib]
  }
}

# Open the previous stage, or the netlist for the first one
if {$::env(INPUT) ne ""} {
  read_db $::env(INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $build/synth.v
  link_design $design
}

# Constrain one mode, functional unless named, with the platform's wire estimates
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source flow/strict_sdc.tcl
read_sdc constraints/$design.$mode.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# Collect the SLVT cells that a level frees for setup repair alone (slvt_for_setup in its settings),
# without the platform's exclusions
set setup_only_cells {}
if {[info exists slvt_for_setup] && $slvt_for_setup} {
  foreach cell [get_lib_cells $slvt_cells] {
    set excluded 0
    foreach pattern $platform_dont_use {
      if {[string match $pattern [get_name $cell]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend setup_only_cells $cell
    }
  }
}

# Once the tree is built, a stage names its parasitics: placement, global_routing or a SPEF file.
# The platform's clock wire estimate is near M2's resistance, so clock wires are taken as M5, where
# the tree is routed. Clocks are propagated first, since the estimate skips the nets of an ideal clock.
# The SDC is read again with the tree and the parasitics in place, so that port budgets count from
# the registers' mean clock arrival.
if {[info exists parasitics]} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_propagated_clock [all_clocks]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    foreach view $corners {
      if {[llength $corners] > 1} {
        read_spef -corner $view $parasitics
      } else {
        read_spef $parasitics
      }
    }
  }
  set clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
}

# Worst setup and hold slack and their totals at each loaded corner, in ps
proc timing_summary {} {
  global corners
  set lines {}
  foreach view $corners {
    set scene [sta::find_scene $view]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $view {*}$figures]
  }
  return [join $lines "\n"]
}
