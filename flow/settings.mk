# ==============================================================
# settings.mk
# Flow settings of dubline_hao by stage
# ==============================================================

DESIGN             = dubline_hao
PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7

# ==============================================================
# Libraries
# ==============================================================

# Synthesis maps to LVT, which also gives the flops and clock buffers.
# Repair may add SLVT, which the specification caps at 35% of cells.
# RVT is loaded only for the clock gate cell that the RTL instantiates.
LIB_MAP_VT         = L
LIB_REPAIR_VT      = L SL
LIB_FIXED_VT       = R

MACROS             = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
DONT_USE           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
                     *_ASAP7_75t_R

TIE_HIGH           = TIEHIx1_ASAP7_75t_L H
TIE_LOW            = TIELOx1_ASAP7_75t_L L
BUFFER             = BUFx2_ASAP7_75t_L A Y
TAP_CELL           = TAPCELL_ASAP7_75t_L

# ==============================================================
# Synthesis
# ==============================================================

# ABC maps for delay, then buffers and sizes, at the slow corner. The
# kit's full and half adders are left unmapped, since they are slow at
# SS and ABC's own adders met timing where they did not.
SYNTH_CORNER       = SS
SYNTH_ABC_SCRIPT   = flow/abc.script
SYNTH_DRIVER       = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF      = 3.9

# ==============================================================
# Floorplan
# ==============================================================

# The core is (cells x FLOOR_GROWTH + macros) / FLOOR_UTILIZATION, with
# flops counted at their scan size. The plan's 10,500 um2 of cells and
# 5,770 um2 of macros give about 29,000 um2, or 140 x 210 um.
# Utilization counts standard cells, taps and macros over the core. The
# check allows FLOOR_TOLERANCE points above the target, the error of the
# growth estimate, and below it the growth still to come.
FLOOR_UTILIZATION  = 56
FLOOR_ASPECT       = 1.5
FLOOR_TOLERANCE    = 1.5

# Core outline frozen at RTL freeze (die 162.00 x 241.92 um, at most
# 39,200 um2). The computed outline is used when this is empty.
FLOOR_CORE         = 157.68 237.60

# Cell area at routing over the scan netlist's: repair, clock tree and
# hold buffers, which add 8 to 24% on ASAP7 blocks of this size.
FLOOR_GROWTH       = 1.15

# Core margin of 2.16 um, on the row, site and M4 and M5 track grids
FLOOR_MARGIN       = 2.16
FLOOR_CHANNEL      = 15
FLOOR_BAND         = 12
FLOOR_STORE_X      = 0.66
FLOOR_HALO         = 1.08
FLOOR_PIN_KEEPOUT  = 4.0
FLOOR_TAP_DISTANCE = 25
FLOOR_PIN_H_LAYER  = M4
FLOOR_PIN_V_LAYER  = M5

# ==============================================================
# Power grid
# ==============================================================

# Core grid for 3% static drop per rail (21 mV at 0.7 V). The logic
# draws about 28 mW, near 1.3 uA/um2. Where a core M5 strap falls in
# a macro halo, the rails beside it are fed from one end only, so M5
# is at 5.4 um: at 10.8 um such a row beside the pacer rate table
# dropped 19 mV. M7 straps are 0.544 um wide every 21.6 um, about 5%
# of the M7 tracks left to signals. M8 and M9 carry nothing else, so
# they are wide and dense, and every M9 strap is a supply pin. M8
# straps keep 1.1 um apart, above the deck's 1.0 um for wide metal.
PDN_RAIL_PITCH       = 0.54
PDN_RAIL_CUT_PITCH   = 1.08
PDN_M5_WIDTH         = 0.12
PDN_M5_SPACING       = 0.072
PDN_M5_PITCH         = 5.4
PDN_M6_WIDTH         = 0.288
PDN_M6_SPACING       = 0.096
PDN_M6_PITCH         = 10.8
PDN_M7_WIDTH         = 0.544
PDN_M7_SPACING       = 0.096
PDN_M7_PITCH         = 21.6
PDN_M8_WIDTH         = 1.6
PDN_M8_SPACING       = 1.1
PDN_M8_PITCH         = 5.4
PDN_M9_WIDTH         = 1.6
PDN_M9_SPACING       = 1.6
PDN_M9_PITCH         = 10.8

# Macro grids, sized from each macro's own current. A rate table
# draws 7.85 mW (11.2 mA, 48 uA/um2) into 18 M4 rails a net. With
# M5 and M6 at 2.16 um, its current crosses in parallel:
#   V4, 72 cuts of 11.8 ohm                     1.8 mV
#   V5, 52 crossings of one cut                 2.5 mV
#   M6 to the M7 straps 4.32 um apart           1.0 mV
#   V6 and V7, 9 and 60 cuts a crossing         0.6 mV
#   M8 to the M9 straps 10.8 um apart           2.0 mV
# About 8 mV, under half the limit. The reassembly RAMs draw 9.2 mW
# at 9 uA/um2 and take M6 at 4.32 um. The cell store draws 7.1 mW at
# 4.5 uA/um2, near the logic, and keeps M5 at 4.32 um under the core
# grid.
PDN_MACRO_HALO       = 1.08
PDN_MACRO_M7_WIDTH   = 0.288
PDN_REGFILE_M5_PITCH = 2.16
PDN_REGFILE_M6_PITCH = 2.16
PDN_REGFILE_M7_PITCH = 4.32
PDN_RAM_M5_PITCH     = 2.16
PDN_RAM_M6_PITCH     = 4.32
PDN_RAM_M7_PITCH     = 8.64
PDN_STORE_M5_PITCH   = 4.32

# ==============================================================
# Scan
# ==============================================================

# Synchronizer stages stay plain flops and join no chain.
SCAN_PLAIN_FLOPS   = *.stage_1* *.stage_2*
SCAN_ENABLE_PORT   = scan_en

# Chains are cut from each domain's flops, in order of clock-tree leaf
# and place, in bands of 20 um across the core.
STITCH_CHAINS      = 16
STITCH_BAND        = 20
STITCH_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y

# ==============================================================
# Placement
# ==============================================================

# Repair keeps 20 ps of setup for the clock tree and routing, and stops
# adding area at 60% utilization.
PLACE_CORNERS      = ss ff
PLACE_DENSITY      = 0.62
PLACE_SETUP_MARGIN = 40
PLACE_MAX_UTIL     = 60

# Padding of pin-dense masters (signal pins per um2 at or above
# PLACE_PAD_PIN_DENSITY) by PLACE_PAD_SITES sites on the right, in every
# session that places or legalizes cells. Empty: no padding.
PLACE_PAD_PIN_DENSITY =
PLACE_PAD_SITES       = 1

# ==============================================================
# Spare cells
# ==============================================================

# A tile of 26.4 um divides the core into 6 by 9 tiles, so 54 tile
# and 3 channel clusters of 0.919 um2 and about 12 state clusters of
# 0.889 um2 take some 63 um2 (0.17 points) of the 70 um2 allowed. At
# 25 um the logic clusters alone would need 67 um2. AOI22 and OAI21 take
# their xp5 sizes, which DONT_USE keeps from the flow, because at x1 a
# 14th state tile would break the budget.
SPARE_TILE         = 26.4
SPARE_MAX_AREA     = 70
SPARE_LOGIC_CELLS  = nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L \
                     aoi22 AOI22xp5_ASAP7_75t_L oai21 OAI21xp5_ASAP7_75t_L xor2 XOR2x2_ASAP7_75t_L \
                     buf BUFx2_ASAP7_75t_L
SPARE_DELAY_CELL   = HB1xp67_ASAP7_75t_L
SPARE_STATE_UNITS  = u_egress_control.u_ramp u_egress_control.u_config u_pacer
SPARE_STATE_SHARE  = 5

# ==============================================================
# Clock trees
# ==============================================================

# One strong buffer throughout, on the M5 wire model that load.tcl sets.
# SLVT keeps clk_core within 350 ps at SS (321 ps placed, against 376
# in LVT). The memories' clock pins join the register tree after the
# build, through a buffer each, two levels above their registers' leaf.
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_SL
CTS_BUFFERS          = BUFx12f_ASAP7_75t_SL
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 40
CTS_CLOCK_PORTS      = clk_core clk_lrx clk_ltx
CTS_MACRO_CLOCK_PINS = clk wclk rclk
CTS_MACRO_BUFFER     = BUFx12f_ASAP7_75t_SL
CTS_MACRO_LEVELS     = 2
CTS_GATE_CELL        = ICGx4_ASAP7_75t_L

# A gated leaf of 20 registers reached 73.9 ps of clock slew at TT once
# routed, against 60 ps, so gated leaves are split to 10 sinks.
CTS_GATED_LEAF_SIZE  = 10

# The line trees are 140 ps shorter than the core tree at SS. In shift
# they are brought up to it by a chain of tree buffers at their roots.
CTS_DELAYED_CLOCKS   = clk_lrx clk_ltx
CTS_DELAY_BUFFER     = BUFx12f_ASAP7_75t_SL
CTS_DELAY_MAX_STAGES = 24

# ==============================================================
# Repair after the tree
# ==============================================================

# Hold repair uses the kit's delay cells and keeps 15 ps for routing.
REPAIR_SETUP_MARGIN  = 20
REPAIR_HOLD_MARGIN   = 15
REPAIR_MAX_UTIL      = 62
REPAIR_HOLD_CELLS    = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ==============================================================
# Routing
# ==============================================================

ROUTE_MIN_LAYER       = M2
ROUTE_MAX_LAYER       = M7
ROUTE_CLOCK_MIN_LAYER = M4

# Global-route derating by layer, heavier below, as read from the r06
# congestion map (M2 36%, M3 44%, M7 1% used) and the first detailed
# routing markers, most of them on M2 and M3.
ROUTE_ADJUSTMENTS     = M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15

# r06 lost 13 ps of setup from the global-route estimate to extraction,
# r08 37 ps on its three worst endpoints (reassembly), which 25 ps of
# margin left at -12.7 ps.
ROUTE_SETUP_MARGIN    = 40
# r08 met the slew limit on global routes and broke it on 56 pins once
# extracted (0.379 ns against 0.32, 18% over). Repair on global routes
# aims 20% inside the slew and capacitance limits, and repairs again
# after shift repair resizes cells.
ROUTE_SLEW_MARGIN     = 20
ROUTE_CAP_MARGIN      = 20
ROUTE_HOLD_MARGIN     = 10
ROUTE_END_ITERATION   = 64

# Detailed routing peaked at 42.4 GB resident on 10 threads (r08) and
# at 45.3 GB on 14 (r10), without swap on the 48 GB machine; the first
# pass gave the same markers on both. 14 threads took r10's routing to
# 4.7 hours on a host on which 10 would have needed about 7 (the first
# pass took 1.5 times as long on 10).
ROUTE_THREADS         = 14
ROUTE_FILL_CELLS      = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                          DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                          DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ==============================================================
# Timing ECO on the routed database
# ==============================================================

# The routed block missed setup by 4 ps at SS in func and hold by up to
# 76 ps at FF in shift, on the paths between trees. The ECO repairs both
# with 10 ps to spare, on wires extracted as sign-off extracts them.
ECO_SETUP_MARGIN      = 10
ECO_HOLD_MARGIN       = 10

# Each hold repair adds at most 0.3% of the instances, about 290 delay
# cells on 95,600 placed cells, so that the ECO stays a patch.
ECO_MAX_BUFFER_PERCENT = 0.3

# A scan flop has no SLVT twin, so a net of its output over the slew
# limit takes this buffer beside it (flow/eco_func.tcl).
ECO_SLEW_BUFFER       = BUFx4_ASAP7_75t_L

# The threshold ECO of the flow (flow/eco_swap.tcl) swaps cells to their
# SLVT twins, which keep outline and pins, so it needs no routing. A swap
# that leaves a path at FF below 5 ps of hold is taken back.
ECO_SWAP_HOLD_FLOOR   = 5
ECO_SWAP_ROUNDS       = 8

# ==============================================================
# Final database
# ==============================================================

FINISH_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
