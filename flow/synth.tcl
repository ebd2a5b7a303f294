# Synthesis

yosys -import
source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT)

# Read the cells and macros as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL, keeping levels that are hardened on their own as black boxes
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach block $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(SOURCES)
hierarchy -check -top $design

# Elaborate, optimise and flatten
synth -top $design -flatten -noabc -run :fine
opt -full
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}
splitnets

# Map flops in LVT, leaving out the drive that has no scan twin
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set map_vt L
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${map_vt}VT_SS_nldm_220123.lib {*}$dont_use
opt

# Map the logic at the slow corner against the core clock period
setundef -zero
set map_libs {}
foreach lib $cell_libs(SS) {
  if {[string match *_${map_vt}VT_* $lib] && ![string match *_SEQ_* $lib]} {
    lappend map_libs -liberty $lib
  }
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_${map_vt}"
puts $constraints "set_load 3.9"
close $constraints

# ABC crashes in &nf on the merged SCL file that Yosys caches, so it reads the Liberty files directly.
libcache -scl -disable
abc -D $::env(PERIOD_PS) {*}$map_libs {*}$dont_use -constr $out/abc.constr

# Tie constants and tidy up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Drop the parameters that black boxes carry, since the placer reads no parameters on a cell
foreach block $::env(BLACK_BOXES) {
  set cells [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}

# Report and write the netlist
set stat_args {}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
tee -o $out/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
