# Unit sizes with the hierarchy kept

yosys -import
source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT)

# Read the cells and macros as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL as synthesis does, the partition a black box at the top. read_slang flattens
# the design itself unless it is told to keep the hierarchy.
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach block $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(SOURCES)
hierarchy -check -top $design

# Keep every module of the RTL as a level of hierarchy, apart from the register, clock gate,
# arbiter and macro wrappers. These are flattened into their users, because ABC would otherwise
# map each of about a thousand small instances on its own, which takes minutes.
setattr -mod -set keep_hierarchy 1 *
set modules [split [tee -q -s result.string select -list-mod *] "\n"]
foreach wrapper {clock_gate gated_register data_register store_register round_robin
                 release_round_robin sram_256x64 regfile_128x64} {
  foreach pattern [list $wrapper $wrapper\$*] {
    if {[lsearch -glob $modules $pattern] >= 0} {
      setattr -mod -unset keep_hierarchy $pattern
    }
  }
}

# Elaborate, optimise and flatten as synthesis does, which stops at the kept modules
synth -top $design -flatten -noabc -run :fine
opt -full
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name each flop after the register it holds, and list them by module
yosys rename -wire {t:$_*DFF*}
splitnets
tee -q -o $out/flops.txt select -list {t:$_*DFF*}

# Map flops as synthesis does
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set map_vt L
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${map_vt}VT_SS_nldm_220123.lib {*}$dont_use
opt

# Map the logic of each module at the slow corner against the core clock period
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

# Report every module and the hierarchy below the level
set stat_args {}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  lappend stat_args -liberty $lib
}
check -assert -mapped
tee -q -o $out/unit_stat.txt stat -top $design {*}$stat_args
tee -q -o $out/unit_stat.json stat -json -top $design {*}$stat_args

