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

3 Proof on the 24 Nets
======================

The proof on the 24 nets of r10's trial needs the routed database of release
1.0, which the rebuild of 2026-12-22 wrote at 20:14. It had not run when this
record was written.
