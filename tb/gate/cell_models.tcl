# ==============================================================
# cell_models.tcl
# Behavioural Verilog of the kit cells from Liberty
# ==============================================================

# yosys -c tb/gate/cell_models.tcl, with PLATFORM_DIR set and
# CELL_MODELS naming the Verilog file to write.

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set models  $::env(CELL_MODELS)

# ==============================================================
# Logic and flops
# ==============================================================

# The logic function of a cell is the same at every corner, so the TT
# view of each flavour stands for all three.
foreach flavour {L SL R} {
  foreach part {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $part _] group version
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_${version}.lib.gz
  }
  read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}

# Drop the unused inverted state that the reader adds to every flop
opt_clean

write_verilog -noattr $models

# ==============================================================
# Clock gates
# ==============================================================

# The reader gives the clock gates no function. Each size and flavour
# gets the latch of rtl/models/ICGx1_ASAP7_75t_R.sv, which itself
# stays the model of that one cell.
set output [open $models a]
foreach flavour {L SL R} {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib]
  set text [read $file]
  close $file
  foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} $text] {
    if {$cell eq "ICGx1_ASAP7_75t_R"} continue
    puts $output "module $cell (CLK, ENA, SE, GCLK);"
    puts $output "  input CLK, ENA, SE;"
    puts $output "  output GCLK;"
    puts $output "  reg enable_latched;"
    puts $output "  always @(CLK or ENA or SE)"
    puts $output "    if (!CLK) enable_latched = ENA | SE;"
    puts $output "  assign GCLK = CLK & enable_latched;"
    puts $output "endmodule"
  }
}
close $output
