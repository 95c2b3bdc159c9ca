.. =============================================================
.. handoff.rst
.. Hand-off views and their checks
.. =============================================================

======================================
Dubline-HAO Hand-off Views
======================================

1 Views
=======

The block ``dubline_hao`` is handed to chip integration as a set of views that
are written from the final database, ``build/dubline_hao/final.odb`` (routed
and filled). ``make gds`` streams the layout, and ``make views`` writes the
layout and every other view into ``build/dubline_hao/views/``. Each view is
written under a temporary name, checked, and renamed only once its check has
passed. A view is written again whenever ``final.odb``, its script or its
constraints change.

The views, the command that writes each and what it is checked against are
listed below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Checked against
   * - Layout
     - ``dubline_hao.gds``
     - KLayout, from ``final.def`` and the cells' GDS
     - The DEF and the merge log (section 2)
   * - Abstract
     - ``dubline_hao.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - The die size, and every port's direction and pin layers
   * - Netlist
     - ``dubline_hao.v``
     - ``write_verilog``, without physical-only cells
     - The instance count of every master in the database
   * - Parasitics
     - ``dubline_hao.spef``
     - ``extract_parasitics`` with the kit's rules
     - Every routed signal net has a D_NET, and no signal net is unrouted
   * - Timing models
     - ``dubline_hao_SS.lib``, ``dubline_hao_TT.lib``, ``dubline_hao_FF.lib``
     - ``write_timing_model``, one session a corner
     - Every signal port is a pin, and every port that STA times has its arc
   * - Constraints
     - ``dubline_hao_MODE_CORNER.sdc``, for modes func and shift at SS, TT
       and FF
     - ``flow/views_sdc.tcl``, one OpenROAD session a mode and corner
     - Plain ``sta`` with the views alone: no warning, and every port's slack
       as with the flow's constraints (section 5)
   * - Hold buffers
     - ``dubline_hao.hold_buffers.rpt``
     - ``scripts/check_hold_buffers.tcl``
     - The budget of 10% of standard-cell area, and a timed path for every
       delay cell (section 4)

The abstract has its signal pins on M4 and M5 and its supply pins on M9. Because
it is written with ``-bloat_occupied_layers``, it obstructs every layer that the
block uses over the whole outline, M8 and M9 included, and the implant layers of
the three threshold flavors.

2 Layout
========

``final.def`` is written from ``final.odb`` and streamed by the platform's
``util/def2stream.py``. The cells' layout comes from the kit's L, R and SL
libraries. Standard cells stay instances of their library cells, so that LVS can
hold each one to the kit's layout. The memories (``fakeram7_64x256``,
``fakeram_256x128``, ``fakeregfile_64x64``) have no layout in the kit and remain
empty cells, which the sign-off decks take as black boxes.

KLayout reads the LEF files named in its ``.lyt`` relative to the DEF's folder.
A wrong path drops vias and cells with no more than a warning, so the ``.lyt`` is
generated beside the DEF from the platform's ``asap7.lyt``. The stream-out check
(``flow/gds.py``) then fails on any of the following:

- a warning or error in the merge log, other than the DEF unit note and the
  three empty memories;
- a top cell other than ``dubline_hao`` alone;
- a DEF instance that is missing from the GDS, or has another cell or placement
  there, or a GDS instance that is not in the DEF;
- a layer whose shape count, wires and vias together, differs from that of the
  DEF read again with every LEF named by its absolute path, or no vias at all.

3 Timing models
===============

Each corner's model is written in its own OpenROAD session, with only that
corner's libraries loaded. With several corners loaded, every model would take
the slow corner's clock-to-output and hide hold misses at the chip. The session
reads the SPEF, propagates the clocks and reads the functional constraints with
their port budgets counted from the tree's mean arrival.

The models are written from ``func_model.sdc``, which the make rule derives in
the build folder from ``constraints/func.sdc`` by dropping its
``set_driving_cell``. ``write_timing_model`` would otherwise count the clock
port's driving cell into every arc, and the chip would read the block's hold as
better than flat timing gives.

The kit's extraction rules describe one process corner, so the three models read
the same SPEF and differ only in their cell libraries. The memories have a
typical view only, so every figure in the models that passes through a memory is
an estimate. The reserved header bits of the fabric cells (bits 297 to 256 of
``fab_rx_cell`` and ``fab_tx_cell``) are ignored on receive and tied to 0 on
transmit, so the models give them no arcs.

4 Hold-buffer report
====================

The report counts every delay cell once. Delay cells are the instances named
``hold*``, as ``repair_timing -hold`` and the ECO name them, and any instance of
a kit delay cell (``HB*``). Each cell is counted under the worst hold path
through it in mode func, at SS and FF, with the path's launch and capture clocks
and, if the path ends on a memory pin, that memory. The worst hold path of every
end point is found in one search, which covers nearly every cell, and the
remaining cells are searched one at a time. Wires are estimated from placement,
which is enough to tell which path a cell serves.

A cell that no func path times lies on a path between the trees, whose hold the
func constraints leave out. It is counted in shift under clk_scan, with the
trees of its start and end points (``clk_scan/clk_lrx -> clk_scan/clk_core``),
from the netlist's connections. A cell with no clocked start or end point in
either mode fails the check. The tables by domain pair and by memory therefore
each add up to the total, which is judged against 10% of the standard-cell area.

The same script is ``make check-hold-buffers``, which writes its report to the
build's ``reports/`` folder on every run. The view is written only when the
check passes.

5 Constraints
=============

The flow's constraints source the sign-off tool's ``sdc.tcl`` and take each
clock's mean arrival at its registers from ``at_mean_arrival`` while they are
read, so the chip cannot read them. ``flow/views_sdc.tcl`` writes a copy of each
mode for every corner, in an OpenROAD session on the final database with only
that corner's libraries and the SPEF view. The session reads the constraints
as sign-off does, with the tree built, and records the worst and total negative
slack of setup and hold and the setup and hold slack of every signal port. It
then evaluates ``at_mean_arrival`` for each clock and takes the late and early
arrival at the register clock pin that it names, which OpenSTA uses for
``-max`` and ``-min`` delays. The copy carries these two numbers in place of
the call, adds them to the input delays and subtracts them from the output
delays, and propagates the clocks after the last ``create_clock``. The rest of
the text is the constraints'. The header names the database, the commit and
the SPEF.

The commit is the last one that changed a file whose content the stamps of the
flow's stages hash (``DB_SOURCES`` in ``flow/views.mk``). The rule fails when
the checkout differs from that commit in any of those files, because the
database would then not be the commit's.

``scripts/check_handoff_sdc.tcl`` reads the copy in plain ``sta`` with the
Liberty of its corner, the netlist view and the SPEF view, and fails on any of
the following:

- ``source``, ``at_mean_arrival``, ``mean_clock_arrival``, ``-reference_pin`` or
  ``clock_tree_built`` outside a comment, or no database or commit named;
- a warning or error while the Liberty, the netlist, the SPEF or the
  constraints are read, which includes every name that matches nothing;
- a worst or total negative slack, or a port's setup or hold slack, more than
  0.01 ps from the OpenROAD session's.

The arrivals are written to 0.001 ps, so the slacks agree to 0.001 ps. The
kit's Liberty reports a timing group on an output port in every read
(STA-1212), which the check suppresses as the platform's flow does. The copy
takes its name only when the check passes, and ``make check-handoff-sdc`` runs
the same check on the six files as they stand.

6 Running
=========

The per-corner sessions are independent, so ``make -j 3 views THREADS=1`` runs
them side by side once the SPEF is written.

The views of a database made outside the stage chain, such as release
1.1's ECO database at commit d62ca0d, are written with ``make -o
FOLDER/final.odb gds views BUILD_DIR=FOLDER``: ``-o`` keeps make from
building that folder's database with the stages. The constraint rules also
follow ``FINAL_DB`` and ``VIEWS_DIR``, but ``flow/views.tcl`` always reads
``final.odb`` of the build folder and writes into its ``views/`` folder, so
the netlist and SPEF that the constraints are checked with come from there. A
``FINAL_DB`` that names a stage's database of the build folder, such as
``6_3_cts_repair.odb``, must be given to ``-o`` as well. A database of another
flow also needs its own ``DB_SOURCES``.

7 Status
========

The views were last written and checked from the rebuilt ``final.odb`` of run
r10, the release run (``runs/r10_release.rst``, sections 7 and 8), with ``make
gds`` and then ``make views THREADS=4``, one view after another, ahead of the
sign-off runs that ended SIGNOFF PASS. The results are given below; run times
are from ``logs/runtime.txt``.

.. list-table::
   :header-rows: 1

   * - View
     - Result
     - Run time (s)
   * - DEF
     - Written
     - 16
   * - Layout
     - 219,492 instances and 1,104,717 vias, each layer's shape count equal to
       the DEF's, and no warning in the merge beyond the three memories, from
       the DEF copy of ``flow/def_stream.py``, which split no wire
     - 22 to merge, 533 to check
   * - Abstract
     - 1,273 pins, 162.000 x 241.920 um
     - 22
   * - Netlist
     - 92,802 instances of 128 masters
     - 15
   * - Parasitics
     - 93,839 nets, with no signal net unrouted
     - 77
   * - Timing models
     - 1,273 pins and 1,772 arcs at each corner. Setup arcs of 585 inputs, hold
       arcs of 588 inputs (587 at FF) and clock-to-output arcs of 589 outputs
       agree with STA.
     - 105 (SS), 103 (TT), 107 (FF)
   * - Hold buffers
     - 6,807 delay cells, 694.7 um2 or 4.50% of standard-cell area. 6,516 are
       counted in func and 291 in shift only, and 421 serve a path into a
       memory (``runs/r10_hold_buffers.rst``).
     - 193

The views of the first ``final.odb`` of r10, whose router patches the ECO
stage had dropped, gave the same figures, with the merge taking 2,526 wires
apart in 1,946 nets and longer run times beside a sign-off run (timing models
226 to 240 s, hold buffers 761 s). The first layout of r10 was streamed from
``final.def`` itself. Its merge
noted 16 joined wires, on which the layout check failed; the sign-off run then
found 14 places where the joined wires had lost M2 that the database holds.
The DEF copy of ``flow/def_stream.py`` cures that, as section 3 of
``runs/r10_release.rst`` describes.

The figures of r06, the last views before r10, compare as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - Standard-cell area
     - 15,035.5 um2
     - 15,452.0 um2
   * - Delay cells
     - 5,864
     - 6,807
   * - Delay-cell area
     - 598.5 um2, 3.98%
     - 694.7 um2, 4.50%
   * - Counted in func, in shift only
     - 5,836, 28
     - 6,516, 291
   * - Serving a path into a memory
     - 497
     - 421

The cells counted in shift only serve paths between the trees. In r10, 270 of
them lie on paths from the line receive tree into the core tree.

The models differ by corner as they should. In r06 the clock-to-output of
``fab_tx_valid`` into the smallest load is 371 ps at SS, 284 ps at TT and 237 ps
at FF, and the latest insertion delay of ``clk_core`` is 302 ps, 246 ps and
220 ps.

Each check was also seen to fail on a bad input, as listed below, on the
databases of r06. The timing model's check ran on the placed database with
placement estimates in place of the SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Bad input
     - Result
   * - Layout
     - Routed
     - ``.lyt`` with the technology LEF's path one folder short
     - The merge passes, with 1,048,995 vias dropped and a warning for each. The
       check fails on those warnings and on 42,412 vias against 1,091,407 in the
       DEF.
   * - Layout
     - Placed
     - ``.lyt`` generated from another folder, so that no LEF is found
     - Fails on the warnings and on 57,987 instances placed elsewhere
   * - Layout
     - Placed
     - Merge without ``GDS_ALLOW_EMPTY``
     - The merge fails on the three memories
   * - Abstract
     - Placed
     - The pin ``scan_en`` removed from the written LEF
     - Fails with ``scan_en missing``
   * - Netlist
     - Placed
     - ``write_verilog`` without ``-remove_cells``
     - Fails with 5,988 ``TAPCELL_ASAP7_75t_L`` instances that the database's
       logic does not have
   * - Parasitics
     - Placed
     - A database without signal routing
     - Fails with 81,938 signal nets that have no wires
   * - Model constraints
     - None
     - A ``set_driving_cell`` indented, so that the filter misses it
     - Fails with ``set_driving_cell left``
   * - Timing model
     - Placed
     - One setup arc of ``fab_rx_cell[7]`` renamed in the written model
     - Fails with ``fab_rx_cell[7] has no setup arc to clk_core``
   * - Hold buffers
     - Routed
     - The budget tightened to 1% (``CHECK_HOLD_PCT=1``)
     - Fails with ``598.5 um2, 3.98% of standard-cell area, under 1.0%``, and
       no report is written
   * - Hold buffers
     - Routed
     - Three delay cells left without a load
       (``tests/cases/hold_buffers_unloaded.tcl``)
     - Fails with ``3 cells without a clocked start or end, such as hold6701
       hold6702 hold6703``
   * - Hold buffers
     - Routed (r17's final database)
     - A delay cell on a hold path renamed ``spare_fault_hold6573``
       (``tests/cases/hold_buffers_spare_named.tcl``), so that the census
       would set it apart as a spare
     - Fails with ``1 spare_* delay cells not on ties or driving a load, such
       as spare_fault_hold6573``

The constraint rules of section 5 were developed on a copy of the repaired tree
of the release 1.0 rebuild (``6_3_cts_repair.odb``), whose parasitics were
estimated from placement and written as the SPEF that both sessions read. All
six files passed their check. Each OpenROAD session took 70 to 155 s and each
``sta`` session 47 to 88 s, at two threads, with peaks of 1.3 GB and 0.9 GB. The
largest slack difference was 0.0005 ps in func and 0.0010 ps in shift. The check
was seen to fail on the bad inputs below, each in place of
``dubline_hao_func_SS.sdc`` of that database.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The first clock back to ``at_mean_arrival`` behind ``sdc.tcl``
       (``tests/cases/handoff_sdc_helper.tcl``)
     - Fails with ``uses at_mean_arrival, source``, and on every slack, because
       the reference pin's arrival then adds to the written one (worst setup
       -318.345 ps against 7.898 ps)
   * - ``constraints/func.sdc`` itself
     - Reads without a warning, since ``sdc.tcl`` is installed on this host,
       but the clocks stay ideal. Fails with ``uses at_mean_arrival, source``,
       ``no database or no commit named``, worst setup 26.095 ps against
       7.898 ps, and 2,446 port slacks.
   * - ``core_late`` 2 ps later (``tests/cases/handoff_sdc_arrival.tcl``)
     - Fails on worst setup (5.898 ps against 7.898 ps) and on 630 port
       setup slacks
   * - ``lrx_*`` written as ``lrx_data*`` in the two input delays
     - Fails with ``Warning 366: dubline_hao_func_SS.sdc line 79, port
       'lrx_data*' not found`` and on 588 port slacks, which read INF

On the final database of run r12, the rebuild of release 1.0 (commit e23761f),
with the netlist and SPEF views written from it into a build folder of their
own, all six files passed their check. ``make views`` in ``build/dubline_hao``
wrote the same six files, apart from the SPEF's path. The OpenROAD sessions took
127 to 192 s and the ``sta`` sessions 91 to 112 s, with a peak of 1.8 GB. The
slacks of the original constraints, which the files reproduce within 0.001 ps,
are given below.

.. list-table::
   :header-rows: 1

   * - File
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``dubline_hao_func_SS.sdc``
     - 23.728
     - 30.599
   * - ``dubline_hao_func_TT.sdc``
     - 182.530
     - 21.737
   * - ``dubline_hao_func_FF.sdc``
     - 230.945
     - 6.423
   * - ``dubline_hao_shift_SS.sdc``
     - 71.862
     - 18.090
   * - ``dubline_hao_shift_TT.sdc``
     - 295.810
     - 21.900
   * - ``dubline_hao_shift_FF.sdc``
     - 403.863
     - 6.423

On that database the first bad input of the table above failed in the same
way, with worst setup -221.503 ps against 23.728 ps and 1,259 port slacks.

The views have not been read by a chip-level flow, and the sign-off decks have
not yet run on this GDS.

Release 1.1
-----------

The views of release 1.1 were written at commit cca4567 from its final
database in run r14 (``make eco-views THREADS=4``, ``runs/r14_release_11.rst``, section 6) into
``build/eco1/views``: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, the
six hand-off SDCs and the hold-buffer report, which counts the two HB1xp67
delay cells of the ECO beside the 6,807 HB4xp67 cells of 1.0. Each SDC passed
its plain OpenSTA check as it was written and again in ``make
eco-own-checks`` of the release run.
