.. =============================================================
.. r21_eco2_survey.rst
.. Survey of release 1.2's final database before ECO 2
.. =============================================================

=========================================
r21: Survey of Release 1.2 Before ECO 2
=========================================

1 Command and Inputs
====================

ECO 2 adds a ``hold`` bit to each ramp engine in metal alone, with release
1.2's spare cells (Architecture Plan, section 14.2). Before its gates are
mapped, the survey reads release 1.2's final database of the release run r20
(``build/dubline_hao/final.odb``) for the spares within reach of the changed
registers, the access to their pins under 1.2's wiring, the core reset tree,
the slack of every path that the change loads or lengthens, and the clocks of
the spare flops. It answers items H3, H4 and H7 of the Release 1.3 review. The
run used the working tree on a13a6e3, with ``eco/eco2_survey.tcl`` and the
``eco2-survey`` target of ``eco/eco2.mk`` not yet committed, on a host of 15
cores shared with other jobs::

    make eco2-survey THREADS=4        (4 min 15 s, 04:32 to 04:37 UTC, peak 1.75 GB a session)

A repeat of the same command after a change to a comment gave the same
reports, byte for byte, in 4 min 5 s.

The script extracts the routed wires once with the kit's rules, as the spare
check does, into ``build/eco2/survey/final.spef``, whose body is identical to
r20's ``check_spares.spef``. It then runs four timing sessions side by side on
one thread each, one for each mode at SS and at FF. Each reads the committed
SDC after the clock tree flag is set, leaves ``scan_en`` free in shift as the
shift repair and ``make paths`` do, and propagates the clocks. A session stops
if the SPEF leaves any driver partly annotated. The 1,063 drivers without
parasitics in every session are open outputs (spare gates, clock load cells,
unused macro and port bits).

The reports are in ``build/eco2/survey/``: ``placement.rpt``, ``spares.rpt``,
``pin_access.rpt``, ``reset_tree.rpt``, ``timing.rpt``, ``clock.rpt``,
``summary.rpt``, and the worst paths into the changed D pins in
``paths_<mode>_<corner>.rpt``.

2 Placement of the Registers
============================

The registers of the change lie in two tiles of the 26.4 um grid. The table
gives the span of each group's cell centres.

===========================  ================  ================  =======
Group                        x (um)            y (um)            Tiles
===========================  ================  ================  =======
engine_state[0][0..2]        99.5 to 100.0     130.3 to 132.2    3,4
engine_state[1][0..2]        99.4 to 101.2     126.0 to 126.8    3,4
engine_state[2][0..2]        100.3 to 101.4    137.6 to 140.3    3,5
engine_state[3][0..2]        97.9 to 98.8      139.5 to 141.3    3,5
tick_pending, engine_done    95.0 to 101.2     119.5 to 140.8    3,4 3,5
u_egress_control.engine_*    91.6 to 101.6     112.7 to 124.1    3,4
wait_state, wait_read        115.2 to 116.6    120.6 to 124.9    4,4
entry_data[0..3][3]          113.9 to 114.7    108.7 to 111.1    4,4
===========================  ================  ================  =======

3 Spares Within Reach
=====================

A spare is within reach of a region when its centre lies within 25 um
(Manhattan) of the centre of one of the region's registers. The regions are
each engine's three state flops, the 18 registers of the configuration agent
named in the change, and the four answer registers. The regions overlap, so
the table also gives the distinct spares of the four engines and of all
regions. Every spare in reach is idle: inputs on its cluster's ties, outputs
open, and the flops' D tied low.

==========  =====  ====  ===  =====  =====  ====  =====  ======  =======  =====  =====  ========
Region      NAND2  NOR2  INV  AOI22  OAI21  XOR2  BUFx2  SDFHx1  HB1xp67  TIEHI  TIELO  Clusters
==========  =====  ====  ===  =====  =====  ====  =====  ======  =======  =====  =====  ========
engine_0    4      4     4    2      2      2     2      4       4        2      4      2
engine_1    4      6     6    2      2      2     2      5       5        3      6      3
engine_2    4      4     4    2      2      2     2      4       4        2      4      2
engine_3    4      4     4    2      2      2     2      4       4        2      4      2
engines     6      6     6    2      2      2     2      5       5        3      6      3
config      8      7     6    4      4      4     4      8       6        3      6      5
answer      4      4     4    2      2      2     2      2       2        2      3      2
all         10     10    10   6      6      6     6      9       8        5      9      6
==========  =====  ====  ===  =====  =====  ====  =====  ======  =======  =====  =====  ========

Clusters counts the logic clusters with a cell in reach. The engines reach
the logic clusters of tiles 3,4 and 3,5 (and engine 1 that of tile 4,4). All
regions together reach six: tiles 2,4, 3,3, 3,4, 3,5, 4,3 and 4,4. That is 54
logic gates, against the 60 to 80 gates and about nine clusters that the plan
expects for the change (Architecture Plan, section 14.2). Within 50 um the
regions reach 14 logic clusters (28 NAND2, 28 NOR2, 26 INV and 13 of each
other kind) and 16 spare flops.

No register is far from a spare gate. The nearest logic spare of every
register lies within 18.0 um (``entry_data[2][3]`` to ``spare_tile_4_4``), and
the nearest spare flop within 18.3 um.

The spare flops of the ramp state clusters are the exception. The table gives
their distance to the nearest state flop of each engine.

=======================  ========  ========  ========  ========
Spare flops              Engine 0  Engine 1  Engine 2  Engine 3
=======================  ========  ========  ========  ========
state_ramp_0 flop_0, 1   65.8      62.2      75.0      74.3
state_ramp_1 flop_0, 1   39.9      36.3      49.1      48.4
state_ramp_2 flop_0, 1   39.4      35.8      48.6      47.9
state_ramp_3 flop_0, 1   13.5      9.9       22.7      22.0
=======================  ========  ========  ========  ========

Only the two flops of ``state_ramp_3`` lie within reach of the engines, for
four ``hold`` flops. The cause is the placement rule of specification section
10.3, which puts a state cluster at the centre of each tile holding 5% of the
unit's registers. The ramp unit holds 1,365 registers, and the four tiles 2,3,
2,4, 3,3 and 3,4 hold 202 to 371 of them each. The 12 state flops lie at the
north edge of tile 3,4 and in tile 3,5, which holds 29 ramp registers (2.1%)
and so no ramp cluster. Global placement had put them in the same tiles. The
other spare flops within reach of the engines are the two of
``state_pacer_0`` (7.1 um from engine 3 to 24.8 um from engine 1) and one of
``state_config_0`` (23.9 um from engine 1). ``spare_state_pacer_0_flop_1``
sits on ``clknet_leaf_53_clk_core_regs``, the leaf of engine 3's state flops.

4 Pin Access
============

4.1 Method
----------

For each signal pin of every spare in reach (D and QN of the flops, none of
the tie cells), the script lists the access points: a VIA12 cut centred on an
M2 track anywhere on the pin's M1 shape, and a VIA23 cut on an M3 track on the
M2 pin shapes of the SDFHx1. A point is free when no shape of another net lies
within the layer's spacing of the via's enclosures and cut. The shapes are the
routed wires of every signal and clock net, the supply rails and grid vias,
and the cuts and M2 pin shapes of nearby cells. The wires of the pin's own net
(its tie or chain link) do not block, since the change cuts or extends them.
The report also counts the points free of every shape and names the nets whose
wires cover the pin shape itself.

A scratch check held the method against the router's own choices on 1,097
routed cells round the engines (x 90 to 105 um, y 118 to 142 um). Every V1 cut
that the router placed on an M1 pin (3,340) lies on an access point of the
method, within 18 nm in x, and tests free of other nets. The 409 V2 cuts on M2
pins all lie on access points and test free too. Seen from any other net, each
of 3,948 such cuts is taken, so the test flags an occupied point.

4.2 Results
-----------

198 pins of the 85 spares in reach have 1,403 access points, 1,038 of them
free of other nets. No pin is blocked. Four pins, all in tile 3,3, keep free
points on one M2 track only.

=========================  ======  ===========  ==============================================
Pin                        Points  Free tracks  Other nets at the points
=========================  ======  ===========  ==============================================
spare_tile_3_3_inv_0/Y     8       1            net5919, spare_state_ramp_2_low, tile_3_3 tie
spare_tile_3_3_inv_1/Y     8       1            net5919, spare_state_ramp_2_low, tile_3_3 tie
spare_tile_3_3_oai21/B     2       1            net5919
spare_tile_3_3_oai21/Y     11      1            net5919, a playout bytes clock leaf, tile_3_3 tie
=========================  ======  ===========  ==============================================

Wires of other nets cover 123 of the 198 pins. Of the 183 pairs of pin and
covering net, 96 are spare tie and scan nets, and 87 are design nets. The
design net met most often is ``net5919``, over 15 pins of ``spare_tile_3_3``
and ``spare_state_ramp_2``. On 136 pins the cluster's own tie or chain wire
takes some points. The D pin of ``spare_state_ramp_3_flop_1`` is covered on
M3 by ``net13186``, the reset net named in section 5, and keeps 4 free points.

Every logic cluster ties its 17 low inputs and the tie cell to one net
(``spare_<cluster>_low``) and its four NOR2 inputs to ``spare_<cluster>_high``.
Every state cluster ties both flops' D and both delay cells' A to
``spare_<cluster>_low``. A change that cuts one input of a cluster leaves the
others on the same tie net.

5 Core Reset Tree
=================

The synchronous core reset leaves ``u_reset_core.stage_2`` at QN (high in
reset), passes an OR2 with the scan bypass (``_026948_``, 7 loads) and a
NAND2x2 (``_026949_``, low in reset), and splits into a BUFx2 rebuffer
(``net13186``) and a BUFx12f tree of buffers, with an INVx4 branch that
carries the active-high reset. The script takes as the tree every net that is
a function of the synchronizer's output, ``test_mode`` and ``rst_core_n``
alone and that the synchronizer drives: 61 nets, up to 13 levels deep. Four
of them feed the D logic of the ramp engines' state flops, found by tracing
each state flop's D cone back to registers and ports.

The table gives those four nets, with the worse of func and shift for setup
at SS and func for hold at FF. In shift ``test_mode`` takes the reset from
``rst_core_n``, whose hold is not checked, so shift shows no hold path.

========  ========  ================  ======  ==========  =========  ==========  =======================
Net       Polarity  Driver            Fanout  Setup (ps)  Hold (ps)  From ramp   Engine.bit fed
                                                                     cluster
========  ========  ================  ======  ==========  =========  ==========  =======================
net13186  reset_n   BUFx2 rebuffer    12      +501.0      +69.2      1.8 um      0.0 1.0 1.1 1.2 2.0
net2225   reset     BUFx16f           8       +236.0      +215.5     19.2 um     2.0 2.1 2.2 3.0 3.1
net2232   reset     BUFx16f           22      +236.0      +185.7     4.1 um      0.0 0.1 0.2 1.0 1.1 2.0 2.1
net2494   reset_n   BUFx12f           20      +139.2      +60.2      13.8 um     every state bit
========  ========  ================  ======  ==========  =========  ==========  =======================

The candidate for the one extra load of the ``hold`` flops' reset buffer is
``net13186``, low in reset, driven by ``rebuffer13186`` (BUFx2) at 78.2 ps of
slew at SS. Its worst setup path has +501.0 ps in func and +501.9 ps in shift,
and it passes over ``spare_state_ramp_3``. A load on it leaves the rest of the
tree unloaded, since the BUFx2 isolates its driver ``_026949_``, whose other
branch carries the tree's worst reset paths (+84.5 ps in func, +81.8 ps in
shift). The gate that takes the reset must then use its low-active polarity.

6 Timing Before the Change
==========================

The design's worst slack matches r20's figures. The table gives both.

======  ======  ========  ========================  ===============
Mode    Corner  Check     r21 (this survey)         r20
======  ======  ========  ========================  ===============
func    SS      setup     +46.8 ps                  +46.8 ps
shift   SS      setup     +81.8 ps                  +81.8 ps
func    FF      hold      +10.1 ps                  +10.1 ps
shift   FF      hold      +10.1 ps (+10.5 with      +10.1 ps
                          ``scan_en`` held at 1)
======  ======  ========  ========================  ===============

The table below gives the worst slack of each group of registers over func
and shift: Q for the paths each register launches, whose QN net gains a load,
and D for the paths into it.

========  ==========  =========  ==========  =========
Group     Q setup SS  Q hold FF  D setup SS  D hold FF
========  ==========  =========  ==========  =========
engine_0  +117.1      +16.9      +164.3      +19.8
engine_1  +104.9      +15.6      +162.7      +33.1
engine_2  +116.4      +13.9      +156.5      +28.2
engine_3  +110.4      +15.6      +186.9      +32.8
config    +136.2      +16.6      +113.2      +36.0
answer    +605.0      +36.3      +125.9      +36.3
========  ==========  =========  ==========  =========

At the D pins that the change lengthens, setup at SS in func is +156.5 to
+186.9 ps for ``engine_state[e][0]`` and +125.9 to +128.0 ps for
``entry_data[i][3]``, and hold at FF is +32.8 to +48.0 ps and +36.3 to +38.8
ps. No path that the change loads or lengthens has less than +104.9 ps of
setup at SS in either mode.

The hold paths under 20 ps that the registers launch are all scan links into
the next flop's SI, at +13.9 to +19.6 ps at FF in both modes, for 16 of the 42
registers (``engine[2].tick_pending`` to ``engine_state[2][1]`` at +13.9 ps).
A new load on QN adds delay to these links and so adds to their hold slack.

7 Clocks of the Spare Flops
===========================

The table gives the clock arrival at FF in func, midway between early and
late, of the spare flops against the mean of each engine's three state
flops (180.0, 181.5, 177.8 and 172.9 ps).

===========================  ==============================  =======  ========  ========  ========  ========
Spare flop                   Leaf                            Arrival  Engine 0  Engine 1  Engine 2  Engine 3
===========================  ==============================  =======  ========  ========  ========  ========
state_ramp_0 flop_0, 1       clknet_leaf_15_clk_core_regs    185.2    +5.3      +3.8      +7.4      +12.3
state_ramp_1 flop_0, 1       clknet_leaf_16_clk_core_regs    181.1    +1.2      -0.4      +3.3      +8.1
state_ramp_2 flop_0, 1       clknet_leaf_319_clk_core_regs   179.7    -0.3      -1.8      +1.8      +6.7
state_ramp_3 flop_0          clknet_leaf_178_clk_core_regs   179.9    -0.0      -1.6      +2.1      +6.9
state_ramp_3 flop_1          clknet_leaf_177_clk_core_regs   181.2    +1.2      -0.3      +3.3      +8.2
state_pacer_0 flop_0         clknet_leaf_51_clk_core_regs    179.8    -0.2      -1.8      +1.9      +6.8
state_pacer_0 flop_1         clknet_leaf_53_clk_core_regs    173.8    -6.1      -7.7      -4.0      +0.9
state_config_0 flop_0        clknet_leaf_162_clk_core_regs   184.2    +4.3      +2.8      +6.4      +11.3
===========================  ==============================  =======  ========  ========  ========  ========

Every offset lies within 12.3 ps of the engine's own state flops.

8 Findings for the Change
=========================

* Spare flops. Only ``spare_state_ramp_3_flop_0`` and ``_flop_1`` lie within
  25 um of the engines' state flops. Two of the four ``hold`` flops must come
  from ``state_ramp_1`` or ``state_ramp_2`` at 36 to 51 um, or from a state
  cluster of another unit within reach (``state_pacer_0``), which the plan
  does not name.
* Gates. The regions reach six logic clusters and 54 gates within 25 um,
  against about nine clusters and 60 to 80 gates for the change, so some gates
  must come from 25 to 50 um away. AOI22, OAI21, XOR2 and BUFx2 number 6 each
  over all regions and 2 each within reach of the engines.
* Pin access. No spare pin in reach is blocked. Four pins of tile 3,3 keep one
  free track, mostly under ``net5919``.
* Reset. ``net13186`` takes one load with +501.0 ps of setup at SS, far from
  the tree's worst reset paths.
* Slack. No loaded or lengthened path has less than +104.9 ps of setup at SS.
  Hold on the launched scan links is +13.9 to +19.6 ps at FF, which a load
  improves.

9 Not Checked
=============

* The new paths themselves (the ``hold`` flops' D and QN, the gated state
  bit and the read-back term) do not exist yet, so their hold at FF and the
  need for a delay cell are unknown.
* Pin access takes the kit's default VIA12 and VIA23 on track positions.
  Points off the tracks, other via masters, the M1 of neighbouring pins and
  end-of-line rules are not modelled. Wires that a window route could move
  are counted as blocking.
* The reset candidate's slew and delay with the new branch were not
  estimated. Only the slack through the net before the change was read.
* The survey script has no planted fault in the sign-off configuration,
  since it checks no limit. It fails on an unrouted database (5_2_spares.odb:
  82,706 signal nets without wires) and on a SPEF of another database
  (``7_3_eco.spef`` on the final database: 117 drivers partly annotated).
* The typical corner was not timed.
