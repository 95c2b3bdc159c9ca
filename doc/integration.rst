.. =============================================================
.. integration.rst
.. Integration notes for the chip team
.. =============================================================

======================================
Dubline-HAO Integration Notes
======================================

Dubline-HAO is a hardened flat block, ``dubline_hao``, that serves one 100G port
of the switch between the line-side ODU mapper and demapper and the cell fabric.
The chip holds 24 copies. The die is 162.00 x 241.92 um, with the fabric on the
east edge, the line on the west edge and the core clock, core reset and test
pins on the south edge. Its behaviour at the ports is defined in the Dubline-HAO
Interface Specification, and its structure and budgets in the Dubline-HAO Block
Specification.

The block is signed off: the whole sign-off run and the release run of run
r10's final database both end SIGNOFF PASS. The clock, scan-chain and view
figures below come from r10, the release run (``runs/r10_release.rst``), whose
main sign-off figures are recorded in ``runs/signoff.csv`` (func setup +23.7 ps at SS, hold
+6.4 ps at FF, power 93.5 mW, IR drop 1.66%). Each table names
the run that gave its figures. Figures that rest on the typical-only views of
the memories are marked as estimates.

1 Views
=======

``make views`` writes the hand-off views from the routed database into
``build/dubline_hao/views/``. They are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``dubline_hao.gds``
     - The memories appear as references to the kit's fake memory cells, which
       have no layout.
   * - Abstract
     - ``dubline_hao.lef``
     - Signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
       and the implant layers
   * - Timing models
     - ``dubline_hao_SS.lib``, ``dubline_hao_TT.lib``, ``dubline_hao_FF.lib``
     - Mode func, one session a corner, from constraints without a driving cell
       on the clock ports
   * - Netlist
     - ``dubline_hao.v``
     - Scan-inserted, as routed, without filler, decap and tap cells
   * - Parasitics
     - ``dubline_hao.spef``
     - One file, because the kit has one set of extraction rules
   * - Constraints
     - ``dubline_hao_func_SS.sdc``, ``dubline_hao_func_TT.sdc``,
       ``dubline_hao_func_FF.sdc``, and the same three of mode shift
     - The block's constraints for modes func and shift, one file a corner,
       with the clock arrivals of the final database written in as numbers
   * - Hold buffers
     - ``dubline_hao.hold_buffers.rpt``
     - Delay-cell area by mode, domain pair and macro against the budget of 10%
       of standard-cell area, written only when its check passes

A timing model written with several corners loaded takes the slow
clock-to-output at every corner, which hides hold at the chip, so each corner
gets its own session. Every timing figure of the models that passes through a
memory is an estimate.

The port delays of section 3.1 count from each clock's mean arrival at the
block's registers. The block's own constraints take that arrival from the layout
while they are read, through ``at_mean_arrival`` of the sign-off tool's
``sdc.tcl``, which names the register clock pin nearest the mean as reference
pin. The delivered constraints need neither the tool nor the layout. For each
mode and corner, an OpenROAD session on the final database with the extracted
parasitics evaluates ``at_mean_arrival`` and writes the arrival at that pin
into the file as a number: the late arrival for every ``-max`` delay and the
early one for every ``-min`` delay, both with the 5% derates, as OpenSTA counts
them from a reference pin. Each file names the database and the commit that it
was built from, sets the clocks propagated, and reads in plain OpenSTA
(``sta``) with the Liberty of the cells and memories, the netlist and the SPEF
alone. A file is delivered only when such a session reads it without a warning
and gives every port the setup and hold slack that the block's own constraints
give on the database, within 0.01 ps. The arrivals differ by corner, so each
file must be used with the Liberty of its own corner.

The arrivals written into the files from the final database of run r12, the
rebuild of release 1.0 (commit e23761f), are listed below, early and late, in
ps. In func their middle lies within 0.1 ps of the mean arrival of section 4.2
at SS and FF. In shift it is 281.8 ps at SS against 288.6 ps there, because
OpenSTA passes no clock edge through a clock gate whose test enable is held at
1, so ``at_mean_arrival`` averages only the registers outside the gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 262.716, 310.615
     - 213.019, 246.252
     - 186.582, 214.631
   * - clk_lrx
     - 283.024, 329.516
     - 221.062, 255.691
     - 188.909, 217.467
   * - clk_ltx
     - 279.614, 325.335
     - 218.489, 252.497
     - 186.928, 214.928
   * - clk_scan, shift
     - 260.498, 303.062
     - 205.687, 239.121
     - 177.508, 205.384

For flat timing at the chip, the netlist is read once and the parasitics are
read for each copy with ``read_spef -path`` and the copy's instance name.

2 Pin Map
=========

Every signal pin lies on the die edge of its interface. Pins on the east and west
edges are on M4, those on the south edge on M5, and the supply pins are M9
straps. The signal pins are listed below by edge, as read from the abstract
``dubline_hao.lef`` that ``make views`` wrote from the final database of run r10.
Positions are the pin centres along the edge, in um from the die's south-west
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position (um)
   * - East, north half
     - ``fab_tx_cell[319:0]``, ``fab_tx_valid``
     - 321
     - M4
     - y 120.97 to 215.34
   * - East, south half
     - ``fab_rx_cell[319:0]``, ``fab_rx_valid``
     - 321
     - M4
     - y 2.22 to 120.88
   * - West, north half
     - ``lrx_tdata[255:0]``, ``lrx_tkeep[31:0]``, ``lrx_tdest[4:0]``,
       ``lrx_tvalid``, ``clk_lrx``, ``rst_lrx_n``
     - 296
     - M4
     - y 148.81 to 213.32
   * - West, south half
     - ``ltx_tdata[255:0]``, ``ltx_tkeep[31:0]``, ``ltx_tdest[4:0]``,
       ``ltx_tvalid``, ``ltx_tready``, ``clk_ltx``, ``rst_ltx_n``
     - 297
     - M4
     - y 2.22 to 88.52
   * - South
     - ``clk_core``, ``rst_core_n``
     - 2
     - M5
     - x 66.73 (``rst_core_n``) and 66.83 (``clk_core``)
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - M5
     - x 112.43 to 114.06 (``test_mode``, ``scan_en``, ``scan_in``), 143.34 to
       144.78 (``scan_out``)
   * - Top
     - ``VDD``, ``VSS``
     - 15 straps each
     - M9
     - see section 7

The line clocks sit in their own halves, ``clk_lrx`` at y 213.23 and ``clk_ltx``
at y 82.38. The 1,271 signal pins are checked against these edges and halves by
the project's floorplan check.

3 Port Timing
=============

3.1 Budgets
-----------

Input delays give the latest and earliest arrival at the pin after the mean clock
arrival at the block's port registers. Output delays give the time that the
receiver needs before that arrival, and the hold owed is the time for which the
block keeps an output steady after it. The budgets of both modes are listed
below. In shift the test clock clk_scan stands for every clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in func
     - Input max, min (ps)
     - Output max, hold owed (ps)
     - Shift mode
   * - ``fab_rx_valid``, ``fab_rx_cell``
     - clk_core
     - 380, 40
     -
     - The same, against clk_scan
   * - ``fab_tx_valid``, ``fab_tx_cell``
     - clk_core
     -
     - 425, 20
     - The same, against clk_scan
   * - ``lrx_*``
     - clk_lrx
     - 1000, 80
     -
     - The same, against clk_scan
   * - ``ltx_tready``
     - clk_ltx
     - 1000, 80
     -
     - The same, against clk_scan
   * - ``ltx_tvalid``, ``ltx_tdata``, ``ltx_tkeep``, ``ltx_tdest``
     - clk_ltx
     -
     - 1000, 40
     - The same, against clk_scan
   * - ``scan_in[15:0]``
     - clk_core
     - 380, 40
     -
     - 1000, 80 against clk_scan
   * - ``scan_out[13:0]``
     - clk_core
     -
     - 425, 20
     - 1000, 40 against clk_scan
   * - ``scan_out[14]``, ``scan_out[15]``
     - clk_lrx, clk_ltx
     -
     - 1000, 40
     - 1000, 40 against clk_scan
   * - ``rst_core_n``, ``rst_lrx_n``, ``rst_ltx_n``
     - none
     - asynchronous, 941 ps inside the block
     -
     - The same
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     -
     - held at 1

The assumed driver of every input is BUFx2_ASAP7_75t_L. The loads are 3 fF on
the fabric and test pins and 10 fF on the line pins. ``ltx_tready`` is the one
input that is not registered at the pin. It reaches the load enables of the line
transmit output and skid registers through a buffer tree, with about 1,160 ps
inside the block, so the mapper must meet its 1000 ps input delay.

3.2 Measured slack
------------------

The worst slack at the ports in the whole sign-off run of r10 (``full3``, on
the final database, with extracted parasitics and the sign-off command's
derating) is given below. Slack into the memories does not bear on the ports,
so none of these figures is an estimate.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode func
     - Mode shift
   * - Output setup
     - +121.7 ps at SS (``scan_out[13]``)
     - +3,577.5 ps at SS (``scan_out[13]``)
   * - Output hold
     - +22.7 ps at FF, +92.0 ps at SS (``fab_tx_cell[39]``)
     - +22.5 ps at FF, +90.1 ps at SS (``fab_tx_cell[39]``)
   * - Input hold
     - at least +6.4 ps at FF, the worst hold of the mode, which lies on an
       internal path; the run reports no figure for the inputs alone
     - at least +6.4 ps at FF, as in func; at SS the worst hold of the mode,
       +22.3 ps, is at an input (``lrx_tdata[225]``)
   * - Port registers from their domain's mean arrival, at SS
     - 23.4 ps clk_core (47.1 allowed), 7.4 ps clk_lrx, 21.8 ps clk_ltx
       (111.1 allowed)
     - 25.4 ps (250 allowed)

r06 missed shift output hold by 60.4 ps on 261 outputs, because the ltx outputs
count from the test clock's mean arrival, which the core tree sets, while their
registers were clocked by the line transmit tree more than 100 ps earlier. Since
r08 the line trees are delayed to the core tree's insertion, as section 4.2
describes, and in r10 every port register of the three trees lies within
25.4 ps of the test clock's mean at SS.

4 Clocks
========

4.1 Clock pins
--------------

The block has three clock pins. What the chip must drive on each is listed
below.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Mode func
     - Mode shift
   * - ``clk_core``
     - south
     - core PLL, 1.0625 GHz
     - clk_scan, 200 MHz
   * - ``clk_lrx``
     - west
     - line framer clock, 450 MHz
     - clk_scan, in phase with ``clk_core``
   * - ``clk_ltx``
     - west
     - egress system clock, 450 MHz
     - clk_scan, in phase with ``clk_core``

In func the three clocks are asynchronous to each other. In shift the block's
constraints define one clock on all three pins with equal arrival, so the chip's
test clock must reach the three pins in phase. Any difference between them adds
to the skew between the block's three trees, against which only the 10 ps hold
uncertainty stands. The multiplexers that choose between the functional clocks
and clk_scan lie outside the block.

4.2 Insertion delay
-------------------

The tree delays are measured by ``make check-clock-tree`` on ``final.odb`` with
extracted wires, taking each sink's arrival midway between its early and late
arrival. Insertion delay is the latest arrival at a register or memory clock
pin, and the limit is 350 ps and 80 ps of skew in each domain. In shift the
check takes every clk_scan pin of the three trees as one domain, and its skew is
the window that all of them share. The delays of run r10 at SS and FF, from
``make check-layout`` on its ``final.odb``, are listed below.

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Mean arrival SS (ps)
     - Mean arrival FF (ps)
     - Skew SS, FF (ps)
   * - clk_core
     - 320.7
     - 228.6
     - 286.7
     - 200.6
     - 70.3, 60.6
   * - clk_lrx
     - 312.8
     - 209.2
     - 306.3
     - 203.2
     - 13.9, 11.6
   * - clk_ltx
     - 312.9
     - 212.0
     - 302.5
     - 200.9
     - 32.3, 25.4
   * - clk_scan, shift
     - 320.7
     - 228.6
     - 288.6
     - 200.8
     - 70.3, 60.6

The memory clock pins are taken from an earlier point of the core tree than their
input registers. Their arrivals rest on the memories' typical-only pin loads and
are estimates. The timing models carry these delays, and their port arcs count
from the mean arrival.

The fabric budgets count from the mean clock arrival at the port registers on
both sides of the abutment. The chip's clk_core tree must therefore deliver equal
mean arrivals at the block's port registers and at its fabric neighbour's, or
the difference is taken out of the budgets of section 3.

Each line tree is delayed behind its port buffer by a chain of the tree's own
buffer (BUFx12f_ASAP7_75t_SL), one stage at a time, until the middle of its
arrival range at SS meets the middle of the core tree's. The chain is made of
the tree's buffers, so it follows the core tree from SS to FF, and every
clk_scan arrival, memory clock pins included, must lie in one window of 80 ps at
both corners. Run r10 took 11 stages on each line clock, and its window of
70.3 ps at SS and 60.6 ps at FF is the core tree's own skew. The delay applies
in func as well, where it raised the line trees' insertion at SS from 160.8 and
170.1 ps in r06 to 312.8 and 312.9 ps in r10. The port budgets count from the mean
arrival at the port registers and the timing models carry the insertion, so the
chip must time the line interfaces with the models of the same run. The chip's
test clock must still reach the three clock pins in phase, as section 4.1
requires.

5 Resets
========

``rst_core_n``, ``rst_lrx_n`` and ``rst_ltx_n`` are active low and independent.
The chip may assert and release each one at any time, in any order and in
mid-traffic, because the block synchronizes each into every domain that it
reaches. A reset must be held low for at least 16 cycles of every clock that it
reaches: ``rst_core_n`` reaches all three clocks, and a line reset reaches its
own clock and ``clk_core``. A line clock may be stopped during such a reset only
while its own reset is held low, and that reset then ends after the clock has
run 16 cycles. With both line clocks at 450 MHz the shortest pulse is 36 ns. No
port accepts a transfer while the logic behind it is in reset, and a port takes
its first transfer on the third rising edge of its clock after its reset pin
rises. The effect of each reset alone, from section 8 of the Interface
Specification, is summarized below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Ports during the reset
     - State lost
   * - ``rst_lrx_n``
     - Line words are dropped. The fabric and line transmit sides run on.
     - The line receive FIFO and every flow's residue of up to 31 bytes. Stored
       cells are still released.
   * - ``rst_ltx_n``
     - ``ltx_tvalid`` is low. The playout runs on and its words are discarded.
     - The egress FIFO, which starts empty, so the 32-word lead applies again.
   * - ``rst_core_n``
     - Fabric cells are ignored and line words are dropped. A word on the
       ``ltx_`` pins stays until it is taken, at most one more follows from the
       skid register, and then ``ltx_tvalid`` falls.
     - Configuration, flow state and credit. Every flow is disabled.

A core reset leaves the far end with credit that the block no longer counts.
After a flow is configured again, its egress passes through Flush for
``DRAIN_CYCLES`` and then returns an absolute credit that replaces the far end's
balance. The block's own fabric credit for every flow is zero after the reset,
so the far end's egress for that flow must be restarted in the same way.

While ``test_mode`` is 1 the reset synchronizers are bypassed, so the reset pins
act directly on their domains. They must be held high while the chains shift.

6 Scan Chains
=============

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain
lies in one clock domain and shifts on clk_scan at 200 MHz with ``test_mode``
and ``scan_en`` at 1. SDFHx1 has only an inverted output, so a chain with an odd
number of flops inverts its data. Synchronizer and reset-synchronizer flops are
not on a chain. The build writes each flop's chain and position to
``reports/scan_chains.tsv`` in the build folder (``chain``, ``domain``,
``position``, ``instance``), and the scan shift simulation flushes a pattern
through every chain of the final netlist.

The chains of run r10, from its ``reports/scan_chains.rpt``, are listed below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Inverting
   * - 0 to 5, 7 to 12
     - clk_core
     - 1,330
     - no
   * - 6, 13
     - clk_core
     - 1,331
     - yes
   * - 14
     - clk_lrx
     - 1,364
     - no
   * - 15
     - clk_ltx
     - 842
     - no

The chains hold 20,828 scan flops, and the longest needs 1,364 shift cycles.
A ``scan_out`` port of chains 0 to 13 follows clk_core in func, and those of
chains 14 and 15 follow their line clocks, as section 3.1 gives.

7 Power and IR Drop
===================

The block's grid runs its straps in alternate directions from layer to layer, so
that every via joins two straps that cross. The core grid from M5 up is given
below. Every pitch is that of one net, and VDD and VSS alternate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 10.8
   * - M7
     - vertical
     - 0.544
     - 21.6
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9 (supply pins)
     - vertical
     - 1.6
     - 10.8

The six register files and the two reassembly memories have grids of their own
on M5, M6 and M7, sized from each memory's current, which hand the current to
the core grid's M8 straps. The cell store takes M5 straps of its own up to the
core grid's M6.

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 15 of each, which run the
full height of the core (y 2.15 to 239.77). In the abstract of r10 the VSS
straps are centred at x 5.16 um and every 10.8 um after it, and each VDD strap
3.2 um east of a VSS strap, the last at x 159.56. The chip grid must connect to
every strap, because the block's drop is figured with the supply fed along all
of them. The drop is judged at the typical corner, 0.7 V, in mode func.

In a hierarchy the static drops of the levels add, so the specification's limit
of 3% per rail (21 mV) is shared out. The block keeps 2% (14 mV) from its M9
pins to any cell, and the chip grid must deliver the supply to the block's M9
pins within the remaining 1% (7 mV).

The figures of the whole sign-off run of r10 (``full3``) are given below. The
memories' power comes from their typical-only Liberty with the specification's
figures added, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload, TT, func
     - 93.5 mW, of which 65.9 mW in the memories, 10.2 mW in the clock
       network and 1.5 mW leakage
   * - Current per rail
     - 134 mA
   * - 24 copies
     - 2.2 W, 3.2 A per rail
   * - Static drop, VDD
     - 1.66% (11.6 mV), at a delay cell near the east edge (159.2, 41.9 um)
   * - Static drop, VSS
     - 1.32% (9.2 mV), at a memory clock buffer (91.0, 152.8 um)

In r06 the drop missed the limit at the register files (9.45% on VDD), which
drew their current through the macro grid's M5 straps alone. Since r08 each
memory has a grid of its own, sized from its own current (Dubline-HAO Block
Specification, section 7.7). The block's drop stays inside its 2% share,
and the chip's 1% does not change.

8 Fabric Obligations
====================

The block has no back-pressure toward the fabric, so the far end and the fabric
must keep the rules below.

- Burst bound. Over every window of n consecutive core cycles, the fabric
  delivers at most 32 + n/2 data cells to the block, over all flows, and each
  flow's long-term cell rate is its egress rate. This admits one burst of 64
  back-to-back cells. Two such bursts with one idle cycle between them break the
  bound, and the line then goes without words for about 21 cycles.
- Credit. The far end sends a data cell of a flow only while it holds credit
  for that flow. An absolute credit replaces its balance and an incremental one
  adds to it. A cell sent without credit is dropped when the region is at high.
- Credit for the block's ingress. The far end returns credit for the cells that
  the block sends it, in the header of any cell type, and an absolute credit
  when its own flow enters Fill. The block releases an ingress cell only while
  it holds credit.
- Order. The fabric keeps the order of cells between two ports, so credit
  returns arrive in the order in which they were sent.
- Configuration. A controller keeps at most four requests outstanding, because
  the block holds four answers and drops and counts a further request.
- Drain time. ``DRAIN_CYCLES`` (1024 core cycles, 964 ns, after reset) must be
  set above the fabric round trip between the two ends of a flow plus 2 core
  cycles, the block's own latency from a flow's slot to ``fab_tx`` and from
  ``fab_rx`` to the store or drop of a cell.

On the line side, each flow's ``IN_RATE`` must exceed its line rate by at least
the line clock tolerance of 20 ppm, so that its two cell slots never fill.

9 Copies on the Chip
====================

The 24 copies share one set of views. Each copy has its own clock pins, its own
three resets, its own 16 scan chains and its own fabric port, so the chip has
384 chains from these blocks. The copies take 0.94 mm2 of die.

A copy placed west of a fabric column keeps the fabric on its east edge. A copy
east of the column is mirrored about the vertical axis (MY), so that its fabric
edge faces west. A mirrored copy must be placed with ``place_macro`` at a legal
site, so that its pins stay on the routing tracks. Each copy's line edge then
faces the mapper and demapper of its own port across a channel, in which the
chip routes on M1 to M7.

The chip's clk_core tree serves 24 clock pins on the south edges. The copies are
not timed against each other, because they share no port, but each one must meet
the equal-arrival rule of section 4.2 against its own fabric neighbour.

10 Rebuild and ECO
==================

The block is rebuilt from a clean checkout with the installed tools and the ASAP7
platform under ``$FLOW_HOME``. The commands are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff THREADS=8``
     - The whole flow to GDS; then the sign-off run beside the views
       (``VIEW_JOBS`` at a time) and the project's own checks. 3 h 10 min
       in the release run r20 on a host of 15 cores, with 1 h 34 min of
       detailed routing; the slower hosts of r17 and r18 took 2 h 51 min and
       3 h 10 min for detailed routing alone
   * - ``make synth floorplan pdn scan global-place place cts stitch cts-repair groute droute eco finish``
     - The stages one by one, each writing its database to
       ``build/dubline_hao/``. ``groute`` runs global routing and then the
       ``groute_shift`` stage, which repairs mode shift and routes again, and
       writes ``7_1_routes.odb``. ``eco`` is the threshold ECO on the routed
       database (``7_3_eco.odb``), from which ``finish`` writes ``final.odb``.
   * - ``make gds views``
     - The layout and every view of section 1 from ``final.odb``
   * - ``make check-layout``, ``make scan-shift``, ``make four-state``
     - The project's own checks of the floorplan, clock trees, hold buffers, Vt
       mix, scan chains and reset states
   * - ``make eco-route``
     - The placement ECO on the routed database (sizing and delay cells, the
       changed nets routed in windows), written to ``7_3_eco_route.odb`` beside
       the chain

Each stage reruns only when the content of its scripts, settings or inputs
changes. ``THREADS`` sets the thread count of every stage except detailed
routing, which runs on its own ``ROUTE_THREADS`` (14). Detailed routing peaked
at 45.3 GB resident for release 1.0 in r10 and at 31,753 MB for release 1.2 in
r20, so it should run alone on a 48 GB machine.

The threshold ECO extracts the routed wires with the kit's rules in a session
of its own (``flow/eco_extract.tcl``), since extraction drops the router's
patches from the database in memory, and then (``flow/eco_swap.tcl``) swaps
cells to their SLVT twins: every cell on the worst path
to each func endpoint below ``ECO_SETUP_MARGIN`` at SS, and the driver of each
net over the slew limit. The kit's threshold twins share outline and pin
shapes and differ only in the implant layer, so no wire changes and no routing
is needed. A swapped cell on a func path below ``ECO_SWAP_HOLD_FLOOR`` of hold
at FF gets its old master back. A second session (``flow/eco_swap_shift.tcl``)
times shift on the same extracted wires, with ``scan_en`` free as in the shift
repair, and takes back every swap on a shift hold path below the same floor,
since the test clock crosses the three trees there. The stage writes
``reports/eco_swap.rpt`` with each swap and ``reports/eco_swap_shift.rpt``.

The placement ECO (``make eco-route``) is not part of the chain. On the whole
die its detailed routing sweeps every tile whatever the size of the change: on
r10's routed database, with 24 nets to route, it reached a resident peak of
46.8 GB and left 1,041 markers after two passes (``runs/r10_release.rst``,
section 9). The changed nets are therefore routed in windows
(``eco/window_route.tcl``). Each window is the box of its nets' pins grown by
``ECO_WINDOW_MARGIN`` (10 um), routed in a scratch session read from a DEF in
which every other wire of the window is fixed special wiring, and its wires
are copied back by net name. The script fails on a router marker, a pin that a
new wire does not reach, a net without wires, or any other net whose wiring
changed. The same 24 nets routed so in 5.4 minutes, in five windows, with no
marker, at 7.83 GB in the ECO session and 2.75 GB in a window session
(``runs/r11_window_route.rst``).

A change asked for after release is made as an ECO on the released database.
The released RTL and scripts stay as they are, so that make still rebuilds that
database. The ECO is a script that make runs on it, any RTL or testbench change
is a patch in ``eco/`` that make applies to a copy, and the ECO has its own
sign-off configuration with the same limits and a ``[frozen]`` table of what
must not change.
