.. =============================================================
.. r11_window_route.rst
.. Window routing of the placement ECO
.. =============================================================

==========================================
r11: Window Routing of the Placement ECO
==========================================

The placement ECO (``make eco-route``) did not finish on this block: with
guides for 24 nets, the detailed router visited every tile of the die and
loaded its wires in every pass, took 44.7 and 48.9 minutes for its first two
passes, left 1,041 markers and peaked at 46.8 GB on the 48 GB machine
(``r10_release.rst``, section 9; ``r07_eco_trial.rst``). The routing part of
``flow/eco.tcl`` now routes the changed nets in windows
(``eco/window_route.tcl``). This record gives the method, its test on a
small design outside the repository, and its proof on the 24 nets of r10's
trial.

1 Method
========

Each changed net gets the box of its pins, grown by ``ECO_WINDOW_MARGIN``
(10 um), and boxes that overlap are merged until none does. Every window is
routed in a scratch OpenROAD session of its own, and its wires are copied
back before the next window is written. The steps of one window are given in
the table below.

.. list-table::
   :header-rows: 1

   * - Step
     - What is done
   * - Scratch die
     - The window, grown to cover every cell that it overlaps, because the
       global router stops on a pin outside the die (GRT-0028). The ring
       between the window and the die, and a guard of ``ECO_WINDOW_GUARD``
       (1 um) inside the window's edges, are routing blockages on every layer,
       so that new wires keep off the wires that the scratch die leaves out.
   * - Scratch DEF
     - Rows and tracks on the full block's grid, the block's vias, the
       non-default rules of the changed nets, the cells as FIXED, the pins,
       the held nets as special nets with their pins, and the changed nets
       as nets
   * - Held wiring
     - Every other net's wiring in the die, signal and power, clipped to it:
       regular wires walked as the database's own shape iterator walks them
       (extensions, wrong-way widths, patches), special boxes as they stand.
       Each box is a STRIPE with its direction, which the router takes
       without the half-width extension of a box of no shape type.
   * - Routing
     - ``read_lef`` and ``read_def`` (the router crashes on held nets made
       special in a session read from a database), the held wiring, the
       flow's layers and adjustments, ``global_route``, ``detailed_route``
       on ``ROUTE_THREADS`` with ``ROUTE_END_ITERATION``
   * - Copy
     - Each new wire is encoded again on the block's net, with layers, vias,
       rules and pins found by name, and compared in names with the
       window's wire
   * - Checks
     - The script fails on any router marker, a pin of a changed net that
       its wire does not reach, a net of two or more pins without wires, and
       any net outside the change whose wire or special wiring differs from
       the start. A net outside the change without wires at the start fails
       it before routing.

``eco/window_run.tcl`` runs the same on a database and a list of nets, and
``eco/window_compare.tcl`` counts the nets outside a list whose wiring
differs between two databases.

2 Test Design
=============

The method was developed on designs built outside the repository, on 2
threads, with the stock flow of the ASAP7 platform: its gcd example
(8.6 um square, 443 nets) and a design of 16 gcd cores (36.6 um square,
12,740 cells with filler, 6,772 nets), neither of which is kept. In each, the
wires of nets whose pins lie in a chosen box were destroyed and the nets
routed again with ``eco/window_run.tcl``, with a margin of 3 um to suit the
small die (2 um on gcd). One more case ran the project's ECO
procedures (``flow/eco_common.tcl``) on the 16-core design: filler removed,
50 delay cells placed by hold repair with the unchanged cells locked, their
99 nets routed in windows and filler put back. The results are listed in the
table below.

.. list-table::
   :header-rows: 1

   * - Case
     - Nets
     - Windows
     - Router markers
     - Other nets changed
     - Time, scratch peak
   * - gcd, a clock net with its non-default rule and two nets on ports
     - 6
     - 1
     - 0
     - 0 of 437
     - 23 s, 0.84 GB
   * - 16 cores, two boxes whose windows overlap
     - 34
     - 1 (merged)
     - 0
     - 0 of 6,738
     - 39 s, 0.97 GB
   * - 16 cores, two boxes 12 um apart
     - 24
     - 2
     - 0
     - 0 of 6,748
     - 25 s, 0.77 GB
   * - 16 cores, hold repair and legalization
     - 99
     - 1 (whole die)
     - 0
     - 0 of 6,723
     - 139 s, 1.17 GB

Two checks outside the script ran on the 34-net case, after the stock flow
had written its final database and GDS. The scratch window, written as DEF
and read with KLayout's LEF/DEF reader, equals the full result inside the
window on every layer, so the held wiring is the block's wiring::

    M2 (14/0)        equal (36750 polygons)
    M1 (12/0)        equal (9368 polygons)
    V1 (13/0)        equal (67049 polygons)
    total differing polygons: 0

The kit's KLayout DRC deck found the same 172 markers on the result as on the
stock flow's own database, marker for marker, and no other.

3 Proof on the 24 Nets of r10's Trial
=====================================

The proof ran on r12's rebuild of release 1.0 (``r12_rebuild.rst``), whose
detailed routing ended in seven passes with ``Number of violations = 0`` after
3 hours 8 minutes on 14 threads. Its ``7_2_route.odb`` was copied to a build
folder of its own, and the three sessions of ``make eco-route`` were started
there by hand with the flow's settings (``make``'s exported variables), as in
r10's trial:
``flow/eco_extract.tcl`` and ``flow/eco_func.tcl`` on 2 threads, then
``flow/eco.tcl`` on 14, each under ``/usr/bin/time -v``. The chain's own
``eco`` and ``finish`` stages and a sign-off run shared the host meanwhile.

The functional session repeated r10's: func setup +23.7 ps and hold +6.4 ps at
the start, 11 delay cells (hold +10.1 ps). The routing session added one more
for shift hold (-9.0 to +10.1 ps) and routed the 24 nets::

    eco: wires of 1 of 24 nets removed
    window: 24 nets to route, 93959 nets in the block, scan 25 s
    window 1: 0.00 59.42 37.36 82.06 um (die 0.00 59.40 38.29 82.08), 4 nets, 1326 cells, 1527 held nets, 23880 held shapes
    window 1: last router report: [INFO DRT-0199]   Number of violations = 0.
    window 2: 31.90 148.52 99.79 230.29 um (die 30.56 126.96 122.89 239.76), 14 nets, 16409 cells, 28979 held nets, 704792 held shapes
    window 2: last router report: [INFO DRT-0199]   Number of violations = 0.
    window 2: markers 0, nets routed 14 of 14, 63 s, scratch peak 2.75 GB
    window_route: 24 nets in 5 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 93935
    window_route: 321 s, peak 7.83 GB in this session, 2.75 GB in a window session

Windows 3 and 4 reach far in height (2.16 to 86.16 um) because their dies
cover the SRAMs that they overlap. The five scratch sessions took 7, 63, 6,
12 and 21 seconds. Filler, supplies and ``check_placement`` followed, and shift
hold on the extracted new wires read +10.1 ps. The table below compares the
routing with r10's trial; the peaks are resident sizes read from
``/proc`` (the router's own ``DRT-0267`` peak in a window session counts
the parent session's size at the fork, about 4.9 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 trial, whole die
     - r11, windows
   * - Nets routed
     - 24, not finished
     - 24
   * - Router time
     - 5.8 min of pin access, passes of 44.7 and 48.9 min, stopped
     - 5.4 min for the whole window route, scans included
   * - Markers
     - 1,050 and 1,041 after two passes
     - 0
   * - Resident peak
     - 46.8 GB
     - 7.83 GB in the ECO session plus 2.75 GB in a window session
   * - Threads
     - 14
     - 14
   * - Nets outside the change with other wiring
     - not counted
     - 0 of 93,935

The whole ``eco`` session took 13 minutes 22 seconds at a resident peak of
9.34 GB, extraction included; ``eco_extract`` took 1:23 at 0.97 GB and
``eco_func`` 3:58 at 3.49 GB.

Three checks outside the script ran on the result:

- ``eco/window_compare.tcl`` counted no net outside the 24 whose wiring
  differs, both against the routing session's start
  (``7_3_eco_unrouted.odb``) and against release 1.0's ``7_2_route.odb``::

      window_compare: nets outside the change with other wiring: 0 of 93935

- Each window's scratch database, written as DEF and read with KLayout's
  LEF/DEF reader, equals the result inside the window less its guard on every
  metal and via layer, M1 to M9 and V1 to V8; the scratch DEF leaves out only
  the placement blockages.
- The 12 nets that the two sessions created are all in the list, so no net
  appeared outside it.

4 Failing Inputs
================

Each of the script's failures was seen once on the proof's database:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``tests/cases/window_unlisted_wire.tcl`` on a copy of the start: one
       more net (``clknet_3_1__leaf_clk_ltx_regs``) loses its wire, unlisted
     - ``window: 1 nets outside the change have no wires at the start``,
       exit status 1, before any routing
   * - The same case on a copy of the result, compared with the start
     - ``window_compare: nets outside the change with other wiring: 1 of
       93935``, exit status 1
   * - ``ECO_WINDOW_MARGIN=0 ECO_WINDOW_GUARD=0``: windows of the bare pin
       boxes
     - window 1: ``Number of violations = 1`` (M2 spacing) and
       ``markers 1``; window 2: ``[ERROR GRT-0116] Global routing finished
       with congestion``; exit status 1, no database written

On the 16-core test design the tight windows gave 25 markers in 15 windows and
``window_route: failed``.

5 Not Checked
=============

- The kit's DRC deck and LVS have not run on the proof's result; sign-off's
  routing, drc and lvs judge the ECO's database in its own sign-off run. On the
  test design, a case that routed 99 nets over the whole die gave 167 markers
  against the stock flow's 172: 10 gone and 5 new, all in M4.S.5 and V1.S.4,
  rules that the stock flow's own routing breaks 48 and 18 times.
- Setup on the new wires was not timed; the routing session times shift hold
  only.
- The method has not yet carried ECO 1, whose change is larger; a window that
  holds most of the die costs nearly what a whole-die route costs.
