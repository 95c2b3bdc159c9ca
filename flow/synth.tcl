# ==============================================================
# synth.tcl
# Flat Yosys synthesis onto ASAP7 cells
# ==============================================================

yosys -import

set design     $::env(DESIGN)
set report_dir $::env(REPORT_DIR)
set build_dir  $::env(BUILD_DIR)

# Libraries
foreach lib [concat $::env(SYNTH_LIBS) $::env(FIXED_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set map_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend map_libs -liberty $lib
}

# Design
# Macro models are for simulation only: the Liberty views stand in here.
set files {}
foreach file $::env(DESIGN_FILES) {
  if {[file rootname [file tail $file]] ni $::env(MACROS)} {
    lappend files $file
  }
}
read_slang --top $design -D SYNTHESIS --ignore-assertions --no-implicit-memories --keep-hierarchy {*}$files
hierarchy -check -top $design

# Generic synthesis
synth -top $design -run :fine
synth -top $design -run fine:check -noabc

# Register names
# Each flop takes the name of the register bit it holds inside its own
# module before flattening. Flattened first, a register that drives an
# output port would take the name of the parent's net instead.
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# Flops
set seq_lib [lsearch -inline $::env(SYNTH_LIBS) *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Logic
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$map_libs {*}$dont_use -constr $build_dir/abc.constr

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER)
check -assert -mapped

# Reports
tee -o $report_dir/synth_check.txt check
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(FIXED_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
