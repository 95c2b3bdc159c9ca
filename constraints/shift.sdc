# ==============================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================

source /opt/signoff/sdc.tcl

# ==============================================================
# Clock
# ==============================================================

# One test clock drives all three clock pins in phase.
create_clock -name clk_scan -period 5000 [get_ports {clk_core clk_lrx clk_ltx}]

set_clock_uncertainty -setup 60 [get_clocks clk_scan]
set_clock_uncertainty -hold  10 [get_clocks clk_scan]

# Mode
# Shift mode holds test_mode and scan_en high, which selects the scan
# input of every scan flop and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports, south edge
# ==============================================================

set scan_arrival [at_mean_arrival clk_scan]

set_input_delay  {*}$scan_arrival -max 1000 [get_ports scan_in*]
set_input_delay  {*}$scan_arrival -min 80   [get_ports scan_in*]

set_output_delay {*}$scan_arrival -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min -40  [get_ports scan_out*]

# ==============================================================
# Functional ports
# ==============================================================

# The functional ports keep their edge's budgets against the test clock,
# so that every port stays timed, hold included, while the chains shift.
set_input_delay  {*}$scan_arrival -max 380  [get_ports fab_rx_*]
set_input_delay  {*}$scan_arrival -min 40   [get_ports fab_rx_*]
set_output_delay {*}$scan_arrival -max 425  [get_ports fab_tx_*]
set_output_delay {*}$scan_arrival -min -20  [get_ports fab_tx_*]

set_input_delay  {*}$scan_arrival -max 1000 [get_ports {lrx_* ltx_tready}]
set_input_delay  {*}$scan_arrival -min 80   [get_ports {lrx_* ltx_tready}]
set_output_delay {*}$scan_arrival -max 1000 [get_ports {ltx_tvalid ltx_tdata* ltx_tkeep* ltx_tdest*}]
set_output_delay {*}$scan_arrival -min -40  [get_ports {ltx_tvalid ltx_tdata* ltx_tkeep* ltx_tdest*}]

# ==============================================================
# Resets
# ==============================================================

# Reset pins are asynchronous and enter through reset synchronizers,
# so they are bounded by one core period instead of a clock.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_lrx_n rst_ltx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_lrx_n rst_ltx_n}]
