# Generic netlist for the reset simulation

yosys -import
source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT)

# Read the cells and macros as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL as synthesis does
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach block $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(SOURCES)
hierarchy -check -top $design

# Elaborate, optimise and flatten as synthesis does
synth -top $design -flatten -noabc -run :fine
opt -full
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}

# Drop the parameters that black boxes carry, since their netlists have none
foreach block $::env(BLACK_BOXES) {
  set cells [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}

# Tie undefined bits low, as synthesis does before ABC
setundef -zero

# Write the gates before flop mapping and ABC
tee -o $out/generic_stat.txt stat
check -assert
write_verilog -noattr -noexpr $out/generic.v
