# ==============================================================
# dubline_hao.toml
# Sign-off configuration of the flat block
# ==============================================================

include = "signoff/dubline_hao.limits.toml"
design  = "design.json"

# A stage's database can stand in for the final one while working,
# for example -D stage=6_2_stitch with --only crossings, and a trial
# build folder for the default one, -D build=build/trial.
[vars]
stage = "final"
build = "build/dubline_hao"

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================
# Ports in shift mode
# ==============================================================

# The specification budgets the ports in functional mode only. In shift
# mode the functional ports keep those budgets against the test clock,
# and the scan ports take the line edge's, as shift.sdc sets them.
[[timing.port]]
name      = ["fab_rx_*"]
modes     = ["shift"]
input_ns  = [0.040, 0.380]

[[timing.port]]
name      = ["fab_tx_*"]
modes     = ["shift"]
output_ns = [-0.020, 0.425]

[[timing.port]]
name      = ["lrx_*", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.080, 1.000]

[[timing.port]]
name      = ["ltx_*"]
modes     = ["shift"]
input_ns  = [0.080, 1.000]
output_ns = [-0.040, 1.000]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [-0.040, 1.000]

# ==============================================================
# Scan ports in functional mode
# ==============================================================

# The specification budgets the scan ports in shift mode only. In func
# they keep the budgets of their chains' clock edges, as func.sdc sets
# them: the fabric edge's for clk_core, the line edge's for the line
# clocks (chains 14 and 15).
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.040, 0.380]

[[timing.port]]
name      = ["scan_out[14]", "scan_out[15]"]
modes     = ["func"]
output_ns = [-0.040, 1.000]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.020, 0.425]

# ==============================================================
# Macros
# ==============================================================

# The kit's fake memories have one typical Liberty view each, which
# every corner loads. Their models are the project's own.
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ==============================================================
# Files
# ==============================================================

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/final.gds"

# ==============================================================
# Scan
# ==============================================================

# Scan chains are stitched in the layout. The RTL holds scan_out at 0
# and leaves scan_in unread, so functional mode compares the rest.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ==============================================================
# Structure
# ==============================================================

# Header bits 41 to 0 of a fabric cell are reserved: sent as 0 and
# ignored on receive (doc/interface.rst, 2.2).
[[allow]]
what   = "constant_output"
names  = [
  "fab_tx_cell[256]", "fab_tx_cell[257]", "fab_tx_cell[258]",
  "fab_tx_cell[259]", "fab_tx_cell[260]", "fab_tx_cell[261]",
  "fab_tx_cell[262]", "fab_tx_cell[263]", "fab_tx_cell[264]",
  "fab_tx_cell[265]", "fab_tx_cell[266]", "fab_tx_cell[267]",
  "fab_tx_cell[268]", "fab_tx_cell[269]", "fab_tx_cell[270]",
  "fab_tx_cell[271]", "fab_tx_cell[272]", "fab_tx_cell[273]",
  "fab_tx_cell[274]", "fab_tx_cell[275]", "fab_tx_cell[276]",
  "fab_tx_cell[277]", "fab_tx_cell[278]", "fab_tx_cell[279]",
  "fab_tx_cell[280]", "fab_tx_cell[281]", "fab_tx_cell[282]",
  "fab_tx_cell[283]", "fab_tx_cell[284]", "fab_tx_cell[285]",
  "fab_tx_cell[286]", "fab_tx_cell[287]", "fab_tx_cell[288]",
  "fab_tx_cell[289]", "fab_tx_cell[290]", "fab_tx_cell[291]",
  "fab_tx_cell[292]", "fab_tx_cell[293]", "fab_tx_cell[294]",
  "fab_tx_cell[295]", "fab_tx_cell[296]", "fab_tx_cell[297]"
]
reason = "reserved header bits of the transmitted fabric cell are 0"

[[allow]]
what   = "unread_input"
names  = [
  "fab_rx_cell[256]", "fab_rx_cell[257]", "fab_rx_cell[258]",
  "fab_rx_cell[259]", "fab_rx_cell[260]", "fab_rx_cell[261]",
  "fab_rx_cell[262]", "fab_rx_cell[263]", "fab_rx_cell[264]",
  "fab_rx_cell[265]", "fab_rx_cell[266]", "fab_rx_cell[267]",
  "fab_rx_cell[268]", "fab_rx_cell[269]", "fab_rx_cell[270]",
  "fab_rx_cell[271]", "fab_rx_cell[272]", "fab_rx_cell[273]",
  "fab_rx_cell[274]", "fab_rx_cell[275]", "fab_rx_cell[276]",
  "fab_rx_cell[277]", "fab_rx_cell[278]", "fab_rx_cell[279]",
  "fab_rx_cell[280]", "fab_rx_cell[281]", "fab_rx_cell[282]",
  "fab_rx_cell[283]", "fab_rx_cell[284]", "fab_rx_cell[285]",
  "fab_rx_cell[286]", "fab_rx_cell[287]", "fab_rx_cell[288]",
  "fab_rx_cell[289]", "fab_rx_cell[290]", "fab_rx_cell[291]",
  "fab_rx_cell[292]", "fab_rx_cell[293]", "fab_rx_cell[294]",
  "fab_rx_cell[295]", "fab_rx_cell[296]", "fab_rx_cell[297]"
]
reason = "reserved header bits of the received fabric cell are ignored"

# ==============================================================
# Clock-domain crossings
# ==============================================================

# A Gray pointer register that feeds only its synchronizer takes the
# name of the synchronizer's input net in the flat netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["u_line_rx.u_write_pointer_sync.data_in"]
reason = "Gray write pointer of the line receive FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.u_write_pointer_sync.data_in", "u_egress_fifo.write_gray"]
reason = "Gray write pointer of the egress FIFO into clk_ltx"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.read_gray"]
reason = "Gray read pointer of the egress FIFO into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_line_rx.g_entry[*].data", "u_line_rx.g_entry[*].flow", "u_line_rx.g_entry[*].last_byte"]
reason = "line receive FIFO entries, read in clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.g_flow[*].flow"]
reason = "egress FIFO flow entries, read in clk_ltx only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_lrx_n", "rst_ltx_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.stage_2", "u_reset_lrx.stage_2", "u_reset_ltx.stage_2"]
modes  = ["func"]
reason = "a domain's synchronized reset into the reset synchronizers of the domains that share a FIFO with it"

# ==============================================================
# Outline
# ==============================================================

# The outline of the first placed run (r04) is fixed from RTL freeze:
# a core of 157.68 x 237.60 um, 1.5 times as high as wide, at 56%.
[[goal]]
figure = "core_width_um"
min    = 157.67
max    = 157.69

[[goal]]
figure = "core_height_um"
min    = 237.59
max    = 237.61

[[goal]]
figure = "utilisation_pct"
min    = 54.5
max    = 57.5

# ==============================================================
# Faults for the project's own checks
# ==============================================================

# Each own check runs on a copy of the build with one planted fault, and
# must fail there. The scripts in tests/cases change the copy's database
# or netlist in place. The slower checks run with --release only.
[[fault]]
name    = "floorplan_turned_macro"
build   = "env FAULT_DB=$build/5_1_global.odb openroad -no_init -no_splash -exit tests/cases/floorplan_turned_macro.tcl"
command = "make check-floorplan BUILD_DIR=$build CHECK_DB=$build/5_1_global.odb THREADS=2"
says    = "FAIL  orientation"
needs   = ["$build/5_1_global.odb"]

[[fault]]
name    = "floorplan_planned_over"
build   = "env FAULT_DB=$build/5_1_global.odb openroad -no_init -no_splash -exit tests/cases/floorplan_planned_over.tcl"
command = "make check-floorplan BUILD_DIR=$build CHECK_DB=$build/5_1_global.odb THREADS=2"
says    = "FAIL  planned utilization"
needs   = ["$build/5_1_global.odb"]

[[fault]]
name    = "vt_slvt_swap"
build   = "env FAULT_DB=$build/final.odb openroad -no_init -no_splash -exit tests/cases/vt_slvt_swap.tcl"
command = "make check-vt BUILD_DIR=$build CHECK_DB=$build/final.odb THREADS=2"
says    = "FAIL  SLVT share"
needs   = ["$build/final.odb"]

[[fault]]
name    = "four_state_port_undriven"
build   = "tclsh tests/cases/four_state_port_undriven.tcl $build/final.v"
command = "make four-state BUILD_DIR=$build"
says    = "a control output was unknown"
needs   = ["$build/final.v"]

[[fault]]
name    = "hold_buffers_oversized"
build   = "env FAULT_DB=$build/final.odb openroad -no_init -no_splash -exit tests/cases/hold_buffers_oversized.tcl"
command = "make check-hold-buffers BUILD_DIR=$build CHECK_DB=$build/final.odb THREADS=2"
says    = "FAIL  hold buffer area"
needs   = ["$build/final.odb"]
release = true

# The hand-off report is made again from the database as it is, since
# make would otherwise rebuild final.odb in the copy or keep the report
# that the copy brings.
[[fault]]
name    = "hold_report_unloaded_cells"
build   = "env FAULT_DB=$build/final.odb openroad -no_init -no_splash -exit tests/cases/hold_buffers_unloaded.tcl"
command = "rm -f $build/views/dubline_hao.hold_buffers.rpt && make -o $build/final.odb $build/views/dubline_hao.hold_buffers.rpt BUILD_DIR=$build THREADS=2"
says    = "FAIL  every cell serves a path"
needs   = ["$build/final.odb"]
release = true

# A delay cell that serves a path, named as a spare, must not leave the
# census: the check sets spare_* cells apart only while they are idle.
[[fault]]
name    = "hold_buffers_spare_named"
build   = "env FAULT_DB=$build/final.odb openroad -no_init -no_splash -exit tests/cases/hold_buffers_spare_named.tcl"
command = "make check-hold-buffers BUILD_DIR=$build CHECK_DB=$build/final.odb THREADS=2"
says    = "FAIL  spare delay cells idle"
needs   = ["$build/final.odb"]
release = true

[[fault]]
name    = "clock_tree_delay_leaf"
build   = "env FAULT_DB=$build/6_3_cts_repair.odb openroad -no_init -no_splash -exit tests/cases/clock_tree_delay_leaf.tcl"
command = "make check-clock-tree BUILD_DIR=$build CHECK_DB=$build/6_3_cts_repair.odb THREADS=2"
says    = "CLOCK TREE CHECK FAIL"
needs   = ["$build/6_3_cts_repair.odb"]
release = true

[[fault]]
name    = "spares_input_untied"
build   = "env FAULT_DB=$build/final.odb openroad -no_init -no_splash -exit tests/cases/spares_input_untied.tcl"
command = "make check-spares BUILD_DIR=$build CHECK_DB=$build/final.odb THREADS=2"
says    = "FAIL  gate inputs on ties"
needs   = ["$build/final.odb"]
release = true

[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/cases/scan_chain_cut.tcl $build/final.v"
command = "make scan-shift BUILD_DIR=$build THREADS=2"
says    = "not every chain shifted"
needs   = ["$build/final.v", "$build/reports/scan_chains.tsv"]
release = true
