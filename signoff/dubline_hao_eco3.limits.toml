# ==============================================================
# dubline_hao_eco3.limits.toml
# Sign-off limits of ECO 3, the same as the block's
# ==============================================================

kind = "block"
kit  = "asap7"

# Ceiling on the synthesised netlist, twice the estimate of 50,000
# placed cells, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128   = 6
fakeram7_64x256   = 4
fakeregfile_64x64 = 2

# ==============================================================
# Clocks
# ==============================================================

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_lrx", "clk_ltx"]
modes          = ["func"]
period_ns      = 2.222222
uncertainty_ns = [0.010, 0.060]

# One test clock on all three clock pins
[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.060]

# ==============================================================
# Ports
# ==============================================================

# Fabric, east edge, abutted
[[timing.port]]
name     = ["fab_rx_*"]
modes    = ["func"]
input_ns = [0.040, 0.380]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 3

[[timing.port]]
name      = ["fab_tx_*"]
modes     = ["func"]
output_ns = [-0.020, 0.425]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# Line, west edge, across a channel
[[timing.port]]
name     = ["lrx_*"]
modes    = ["func"]
input_ns = [0.080, 1.000]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = ["ltx_*"]
modes     = ["func"]
input_ns  = [0.080, 1.000]
output_ns = [-0.040, 1.000]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Every other port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3

# ==============================================================
# Throughput of the workload
# ==============================================================

[[goal]]
figure = "bench_line_rx_words_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_line_tx_words_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_fabric_rx_cells_per_kcycle"
min    = 1000

# ==============================================================
# Outline, from RTL freeze
# ==============================================================

# Cells and macros at 56% utilization, height 1.5 times width: a core
# of 157.68 x 237.60 um inside a 2.16 um ring, 162.00 x 241.92 um.
[[goal]]
figure = "die_area_um2"
max    = 39200
