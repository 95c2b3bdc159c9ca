.. =============================================================
.. integration.rst
.. Integration notes for the chip team
.. =============================================================

======================================
Dubline-HAO Integration Notes
======================================

Dubline-HAO is a hardened flat block, ``dubline_hao``, that serves one 100G port
of the switch between the line-side ODU mapper and demapper and the cell fabric.
The chip holds 24 copies. The block's outline is a rectangle of about 140 x 210
um, fixed by its first placed run. Its behaviour at the ports is defined in the
Dubline-HAO Interface Specification, and its structure and budgets in the
Dubline-HAO Block Specification.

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
     - The macros appear as references to the kit's fake memory cells.
   * - Abstract
     - ``dubline_hao.lef``
     - Pins on M4 and M5, obstructions on M1 to M9 and the implant layers,
       supply pins on M9
   * - Timing model
     - ``dubline_hao_SS.lib``, ``dubline_hao_TT.lib``, ``dubline_hao_FF.lib``
     - Mode func. Each corner is written in its own session, and from
       constraints without a driving cell on the clock ports.
   * - Netlist
     - ``dubline_hao.v``
     - Scan-inserted, as routed, without filler and tap cells
   * - Parasitics
     - ``dubline_hao.spef``
     - One file, because ASAP7 has one set of extraction rules
   * - Constraints
     - ``dubline_hao_func.sdc``, ``dubline_hao_shift.sdc``
     - Copies of the block's constraints for modes func and shift
   * - Hold buffers
     - ``reports/check_hold_buffers.rpt``
     - Delay-cell area by domain pair and by macro, written by
       ``make check-hold-buffers`` beside the views' folder

A timing model written with several corners loaded takes the slow clock-to-output
for every corner, which hides hold at the chip, so each corner gets its own
session. The constraints source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, so their port delays count from the mean clock arrival at
the port registers. Timing figures that involve the macros rest on their
typical-only views and are estimates.

For flat timing at the chip, the netlist is read once and the parasitics are
read for each copy with ``read_spef -path`` and the copy's instance name.

2 Clock pins
============

The block has three clock pins, listed below with what the chip must drive on
each in each mode.

============  ======  ============================  ===============================
Pin           Edge    Mode func                     Mode shift
============  ======  ============================  ===============================
clk_core      south   core PLL, 1.0625 GHz          clk_scan, 200 MHz
clk_lrx       west    line framer clock, 450 MHz    clk_scan, in phase with clk_core
clk_ltx       west    egress system clock, 450 MHz  clk_scan, in phase with clk_core
============  ======  ============================  ===============================

In func the three clocks are asynchronous to each other. In shift the block's
constraints define one clock on all three pins with equal arrival. The chip's
test clock must therefore reach the three pins in phase. Any difference between
them adds to the skew between the block's three trees in shift, against which
only the 10 ps hold uncertainty stands. The clock multiplexers that choose
between the functional clocks and clk_scan lie outside the block.

The block's insertion delay is at most 350 ps in each domain, and the timing
model carries it. The fabric port budgets count from the mean clock arrival at
the port registers on both sides of the abutment. The chip's clk_core tree must
therefore deliver equal mean arrivals at the block's port registers and at its
fabric neighbour's, or the difference is taken out of the budgets in section 4.

3 Resets
========

``rst_core_n``, ``rst_lrx_n`` and ``rst_ltx_n`` are active low and independent.
The chip may assert and release each one at any time, in any order and in
mid-traffic, because the block synchronizes each into every domain that it
reaches. A reset must be held low for at least 16 cycles of the slowest running
clock, which is 36 ns with both line clocks at 450 MHz. A port accepts no
transfer while the logic behind it is in reset. The effect of each reset alone
is given in section 8 of the Interface Specification.

While ``test_mode`` is 1 the reset synchronizers are bypassed, so the reset pins
act directly on their domains. They must be held high while the chains shift.

A core reset clears every flow, and the far end keeps credit that the block no
longer counts. A flow restarts in both directions as follows:

- Egress. After its region, thresholds and rates are written again, enabling its
  egress enters Flush, which discards cells sent on the old credit for
  ``DRAIN_CYCLES``. On entry to Fill the block returns an absolute credit that
  replaces the far end's balance (section 7 gives the drain time).
- Ingress. The block's fabric credit for every flow is zero after the reset, so
  the flow releases nothing until the far end returns credit. The far end's
  egress for that flow must therefore be restarted in the same way, so that its
  absolute credit on entry to Fill sets the block's fabric credit.

A line reset alone loses only what was in flight on its own side. After
``rst_lrx_n`` every flow's residue of up to 31 bytes is gone. During
``rst_ltx_n`` the played-out words are discarded, and the 32-word lead applies
again when it ends.

4 Port budgets and loads
========================

The budgets below are those of the block's constraints. Input delays give the
latest and earliest arrival at the pin after the mean clock arrival at the
block's port registers. Output delays give the time that the receiver needs
before that arrival, and the hold owed is the time for which the block keeps an
output steady after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay max, min (ps)
     - Output delay max (ps)
     - Hold owed (ps)
   * - ``fab_rx_valid``, ``fab_rx_cell``
     - func
     - clk_core
     - 380, 40
     -
     -
   * - ``fab_tx_valid``, ``fab_tx_cell``
     - func
     - clk_core
     -
     - 425
     - 20
   * - ``lrx_tvalid``, ``lrx_tdata``, ``lrx_tkeep``, ``lrx_tdest``
     - func
     - clk_lrx
     - 1000, 80
     -
     -
   * - ``ltx_tready``
     - func
     - clk_ltx
     - 1000, 80
     -
     -
   * - ``ltx_tvalid``, ``ltx_tdata``, ``ltx_tkeep``, ``ltx_tdest``
     - func
     - clk_ltx
     -
     - 1000
     - 40
   * - ``scan_in``
     - shift
     - clk_scan
     - 1000, 80
     -
     -
   * - ``scan_out``
     - shift
     - clk_scan
     -
     - 1000
     - 40
   * - ``rst_core_n``, ``rst_lrx_n``, ``rst_ltx_n``
     - both
     - none
     - asynchronous, bounded by 941 ps inside the block
     -
     -
   * - ``test_mode``, ``scan_en``
     - both
     - none
     - static in each mode
     -
     -

The drivers and loads assumed at the pins are given below.

======================================  =================  =========
Pins                                    Driver assumed     Load (fF)
======================================  =================  =========
fabric edge (``fab_rx_``, ``fab_tx_``)  BUFx2_ASAP7_75t_L  3
line edge (``lrx_``, ``ltx_``)          BUFx2_ASAP7_75t_L  10
test and every other pin                BUFx2_ASAP7_75t_L  3
======================================  =================  =========

In shift the functional ports keep the budgets of their edges against clk_scan.
``ltx_tready`` is the one input that is not registered at the pin. It reaches the
load enables of the line transmit output and skid registers through a buffer
tree, with about 1,160 ps inside the block, so the mapper must meet its 1000 ps
input delay.

5 Edges
=======

The east edge abuts the fabric with no channel between. ``fab_tx_`` is in its
north half and ``fab_rx_`` in its south half, on M4, about 0.33 um apart. Every
output is driven from a register with at most a buffer or a delay cell before the
pin. The block keeps ``fab_tx_`` steady for 20 ps after the mean clock arrival at
its registers, and needs ``fab_rx_`` to stay steady for 40 ps after the same
point. The neighbour's capture must need no more than the first, and its
launch must give at least the second.

The west edge faces the mapper and demapper across a routing channel, in which
the chip routes on M1 to M7. ``lrx_`` is in the north half and ``ltx_`` in the
south half, with ``clk_lrx``, ``rst_lrx_n``, ``clk_ltx`` and ``rst_ltx_n`` each in
its own half. The block keeps ``ltx_`` outputs steady for 40 ps and needs
``lrx_`` and ``ltx_tready`` to stay steady for 80 ps, both after the mean clock
arrival at its registers. The south edge carries ``clk_core``, ``rst_core_n``
and the test pins.

6 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a
10.8 um pitch per net, which run the full height of the block. The chip grid must
connect to every strap, because the block's drop is figured with the supply fed
along all of them. The supply is 0.7 V at the typical corner, at which the drop
is judged.

A copy takes about 105 mW at full load (65 mW of macros and an estimate of 40
mW of cells), which is about 150 mA per rail. The 24 copies take about 2.5 W and
3.6 A per rail. In a hierarchy the static drops of the levels add, so the
specification's limit of 3% per rail (21 mV) is shared out between them. The
block keeps 2% (14 mV) from its M9 pins to any cell, and its estimate at the
worst point is 10 mV. The chip grid must deliver the supply to the block's M9
pins within the remaining 1% (7 mV).

7 Fabric obligations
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
  set above the fabric round trip between the two ends of a flow.

On the line side, each flow's ``IN_RATE`` must exceed its line rate by at least
the line clock tolerance of 20 ppm, so that its two cell slots never fill.

8 The copies on the chip
========================

The 24 copies share one set of views. Each copy has its own clock pins, its own
three resets, its own 16 scan chains and its own fabric port, so the chip has
384 chains from these blocks. The copies take about 0.71 mm2 of core.

A copy placed west of a fabric column keeps the fabric on its east edge. A copy
east of the column is mirrored about the vertical axis (MY), so that its fabric
edge faces west. A mirrored copy must be placed with ``place_macro`` at a legal
site, so that its pins stay on the routing tracks. Each copy's line edge then
faces the mapper and demapper of its own port across a channel.

The chip's clk_core tree serves 24 clock pins on the south edges. The copies are
not timed against each other, because they share no port, but each one must meet
the equal-arrival rule of section 2 against its own fabric neighbour.
