# ==============================================================
# dubline_hao.toml
# Sign-off configuration of the flat block
# ==============================================================

include = "signoff/dubline_hao.limits.toml"
design  = "design.json"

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
synth = "build/dubline_hao/1_synth.v"
odb   = "build/dubline_hao/final.odb"
gds   = "build/dubline_hao/final.gds"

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
