# ==============================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================

source /opt/signoff/sdc.tcl

# ==============================================================
# Clocks
# ==============================================================

create_clock -name clk_core -period 941.176  [get_ports clk_core]
create_clock -name clk_lrx  -period 2222.222 [get_ports clk_lrx]
create_clock -name clk_ltx  -period 2222.222 [get_ports clk_ltx]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks {clk_lrx clk_ltx}]
set_clock_uncertainty -hold  10 [get_clocks {clk_lrx clk_ltx}]

# Mode
# Functional mode holds test_mode and scan_en low, which selects the
# functional data input of every scan flop and frees the clock gates.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==============================================================
# Drivers, loads and derates
# ==============================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 3  [get_ports {fab_tx_* scan_out*}]
set_load 10 [get_ports {ltx_tvalid ltx_tdata* ltx_tkeep* ltx_tdest*}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they take 10% each way.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ==============================================================
# Fabric, east edge (clk_core)
# ==============================================================

set core_arrival [at_mean_arrival clk_core]

set_input_delay  {*}$core_arrival -max 380 [get_ports fab_rx_*]
set_input_delay  {*}$core_arrival -min 40  [get_ports fab_rx_*]

set_output_delay {*}$core_arrival -max 425 [get_ports fab_tx_*]
set_output_delay {*}$core_arrival -min -20 [get_ports fab_tx_*]

# ==============================================================
# Line receive, west edge (clk_lrx)
# ==============================================================

set lrx_arrival [at_mean_arrival clk_lrx]

set_input_delay  {*}$lrx_arrival -max 1000 [get_ports lrx_*]
set_input_delay  {*}$lrx_arrival -min 80   [get_ports lrx_*]

# ==============================================================
# Line transmit, west edge (clk_ltx)
# ==============================================================

set ltx_arrival [at_mean_arrival clk_ltx]

set_input_delay  {*}$ltx_arrival -max 1000 [get_ports ltx_tready]
set_input_delay  {*}$ltx_arrival -min 80   [get_ports ltx_tready]

set_output_delay {*}$ltx_arrival -max 1000 [get_ports {ltx_tvalid ltx_tdata* ltx_tkeep* ltx_tdest*}]
set_output_delay {*}$ltx_arrival -min -40  [get_ports {ltx_tvalid ltx_tdata* ltx_tkeep* ltx_tdest*}]

# ==============================================================
# Resets
# ==============================================================

# Reset pins are asynchronous and enter through reset synchronizers,
# so they are bounded by one core period instead of a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_lrx_n rst_ltx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_lrx_n rst_ltx_n}]

# ==============================================================
# Scan ports, south edge
# ==============================================================

# The chains do not shift in this mode, so scan_in reaches only scan
# inputs that scan_en deselects. scan_out shows the last flop of its
# chain, which lies in clk_core for chains 0 to 13, in clk_lrx for
# chain 14 and in clk_ltx for chain 15. The ports keep the budgets of
# their clock's edge.
set_input_delay  {*}$core_arrival -max 380 [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 40  [get_ports scan_in*]

set core_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_arrival -max 425 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min -20 [get_ports $core_scan_outputs]

set_output_delay {*}$lrx_arrival -max 1000 [get_ports {scan_out[14]}]
set_output_delay {*}$lrx_arrival -min -40  [get_ports {scan_out[14]}]

set_output_delay {*}$ltx_arrival -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$ltx_arrival -min -40  [get_ports {scan_out[15]}]

# ==============================================================
# Clock crossings
# ==============================================================

# Line receive FIFO: the Gray write pointer into its synchronizer and the
# entries read behind it. Bounded by one core period, hold not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_lrx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_lrx] -to [get_clocks clk_core]

# Core reset into the line receive domain, through its synchronizer.
# Bounded by one core period, hold not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lrx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lrx]

# Egress FIFO write side: the Gray write pointer and the flow
# entries read in clk_ltx. Bounded by one core period, hold not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ltx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ltx]

# Egress FIFO read side: the Gray read pointer into its synchronizer.
# Bounded by one core period, hold not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ltx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ltx] -to [get_clocks clk_core]
