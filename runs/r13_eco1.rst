.. =============================================================
.. r13_eco1.rst
.. ECO 1 on the rebuilt final database of release 1.0
.. =============================================================

===================================
r13: ECO 1 on Release 1.0
===================================

Run r13 applies ECO 1 (tick floor 256, a ``done`` flag per engine) to the
final database of r12, the rebuilt release 1.0, in ``build/eco1`` of the same
clone and session. The commands were ``make eco-place THREADS=2`` and ``make
eco-route-window THREADS=2`` (routing on ``ROUTE_THREADS``, 14), from commit
6388f0f onwards. It reached a routed ECO database with no router marker; timing repair,
the ``[frozen]`` table and the ECO's whole sign-off run did not run.

1 Netlist Patch
===============

The patched RTL was synthesized with 1.0's synthesis script (81,175 cells
against 80,981, 20,880 flops against 20,876). Every 1.0 register name is
kept, and the four new flops are ``u_egress_control.u_ramp.engine_done[0]`` to
``[3]``. ABC maps most of the design differently once anything changes, so
cones are matched by the registers that they read: 11,113 cone inputs came
out with another structure but the same registers feeding them, and only the
expected registers read other registers than before. The patch, from
``reports/eco_patch.rpt``, is given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Registers patched
     - 24: ``tick_count[0..15]``, ``engine[0..3].tick_pending``,
       ``entry_data[0..3][2]``, and the four new ``engine_done`` flops
   * - Cells added, removed, changed
     - 376, 195, 24
   * - Nets of 1.0 read by the copied cones
     - 202
   * - Cone per register, whole and copied
     - 116 to 266 cells, 73 to 99 copied

The patch is larger than the 50 to 150 cells of the plan, because ABC rebuilt
the whole tick counter and its comparator. The sign-off ``equiv`` check, run
with ``--only equiv`` on the placed ECO database of a trial copy, proved every
register against the patched synthesis (6 of 6 items).

2 New Flops and Placement
=========================

Each ``done`` flop takes the ungated clk_core leaf that clocks two of its
engine's three state registers (``clknet_leaf_180``, ``174``, ``175`` and
``181`` of ``clk_core_regs``, 12 buffers from the root, 20 sinks each before),
and the scan enable of those registers. The four join chain 3 (clk_core),
which grows from 1,330 to 1,334 flops, against the longest chain's 1,364.

Every old cell was locked. Filler was taken out around the new cells and
put back where no new cell went, and the rest of the gaps was filled again.
From ``reports/eco_place.rpt``::

    new cells placed                              376
    old cells moved                                 0
    filler removed under new cells                408
    filler added in gaps                          703
    nets for the router                          1060
    box of the new cells (um)                76.90 100.17 125.44 141.21

3 Window Routing
================

The first try routed the 739 nets whose pins the patch changed, in one
window of 105.5 x 91.6 um (71,388 cells, 50,771 held nets, 1.10 million
held shapes). The router came down to 14 markers in its fifth pass and then
stayed there::

    [INFO DRT-0199]   Number of violations = 1944.
    [INFO DRT-0199]   Number of violations = 591.
    [INFO DRT-0199]   Number of violations = 395.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 14.
    Viol/Layer          M2
    Short               14

It was stopped after 17 passes. The new cells stand where filler stood, under
M2 wires that 1.0 routed across the filler, and those wires, held as fixed
special wiring, can cover every access point of a new cell's pin, which the
router then reaches only through a short. The markers were not read one by
one, because the router writes its report only at the end.

The fix lists for routing every old net with a wire or via on M1 or M2 over
a new cell (321 nets, ``reports/eco_crossing_nets.txt``), so that those
wires are routed again with the change. The second try routed 1,060 nets in
one window of 108.2 x 94.7 um (75,468 cells, 51,687 held nets, 1.11 million
held shapes) and converged::

    [INFO DRT-0199]   Number of violations = 2398.
    [INFO DRT-0199]   Number of violations = 615.
    [INFO DRT-0199]   Number of violations = 519.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

From ``logs/eco1_route.log``::

    window 1: markers 0, nets routed 1060 of 1060, 367 s, scratch peak 5.97 GB
    window_route: 1060 nets in 1 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 93068
    window_route: 587 s, peak 5.16 GB in this session, 5.97 GB in a window session

The routing stage took 596 s on 14 threads, with a resident peak of 6.3 GB
(``/usr/bin/time``), against the limits of 2 hours and 40 GB. Of the 1,060
nets, 321 are old nets whose wires were routed again only because they lay
over new cells; no other net's wiring changed. The kit's DRC deck and LVS
have not run on the result.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets
     - Markers
     - Time
     - Other nets changed
   * - 1
     - 739
     - 14 (M2 shorts), stopped after 17 passes
     - about 40 minutes
     - not counted
   * - 2
     - 1,060 (321 old nets over new cells)
     - 0
     - 587 s
     - 0 of 93,068

4 Checks of the Routed ECO Database
===================================

A partial sign-off run on the routed ECO database, ``signoff run
signoff/dubline_hao_eco1.toml -j 8 --only equiv,slack,electrical,routing,placement
-D stage=8_4_route``, gave::

    PASS  placement    4 of 4 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 458 s
    FAIL  slack        40 of 42 items passed, 464 s
            fail hold/func/FF: -0.001454 ns (at least 0), u_egress_control.u_ramp.engine_done[1]$_SDFFE_PP0P_/QN to u_egress_control.u_ramp.engine[1].thresholds_final$_DFFE_PP_/SI; 1 of 42921 endpoints miss
            fail hold/shift/FF: -0.001454 ns (at least 0), same path; 1 of 42935 endpoints miss
    PASS  routing      6 of 6 items passed, 1442 s

The own layout checks (``make check-layout BUILD_DIR=build/eco1
CHECK_DB=build/eco1/8_4_route.odb``) passed: utilization 57.2% (54.5% to
57.5%), 16 chains holding 20,832 scan flops, clk_core insertion 321.7 ps and
skew 70.3 ps at SS, and the test clock's window 70.3 ps at SS and 61.7 ps at
FF. The worst paths from ``make paths`` on the same database are given below
in ps, against r12's 1.0 database.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 1.0 (r12)
     - ECO 1 routed
     - Worst endpoint of ECO 1
   * - func, setup at SS
     - +23.73
     - +13.67
     - ``u_pacer.fabric_credit[2][0]`` D, then ``entry_data[0][23]`` at +17.11
   * - func, hold at FF
     - +6.42
     - -1.45
     - ``u_egress_control.u_ramp.engine[1].thresholds_final`` SI
   * - shift, setup at SS
     - +71.86
     - +54.55
     - ``u_pacer.fabric_credit[2][0]`` D
   * - shift, hold at FF
     - +6.42
     - -1.45
     - same as func

Setup fell by up to 10 ps on paths that the patch did not change. Those
paths were not read one by one; the 321 old nets routed again over new cells
and the new cells' coupling are the likely cause.

5 Hold Repair
=============

``make eco-repair`` extracts the routed ECO database in a session of its
own, then puts a delay cell (HB1xp67) on each ECO endpoint below the hold
margin of 10 ps, in place of the nearest filler cell wide enough, and routes
the changed nets in a window. It found two endpoints::

    u_egress_control.u_ramp.engine[1].thresholds_final$_DFFE_PP_/SI    -1.5
    u_egress_control.u_ramp.engine_done[2]$_SDFFE_PP0P_/D                9.6

and 11 other endpoints below the margin outside the ECO, which it left. The
window of 10 nets (the two split nets, two new nets and six old nets over
the delay cells) did not converge: its router stayed at 2 to 3 markers on M1
(metal spacing and a short) over more than 40 passes, so the stage fails and
writes no database. The markers were not read, and the ECO database is not
repaired.

6 Not Done
==========

- The hold repair of section 5 fails on M1 markers at the delay cells.
- The ``[frozen]`` table of ``signoff/dubline_hao_eco1.toml``, the ECO's
  goals, its whole sign-off run, the GDS and views of 1.1, gatesim on the
  ECO netlist, the scan shift simulation of the routed ECO netlist and the
  kit's DRC and LVS decks on it did not run.

Run r14 (``runs/r14_release_11.rst``) read the markers of section 5: the
delay cell had landed one row lower, over other cells, because its
orientation was set after its location. With that fixed, the repair routed
with no marker, and release 1.1 was finished and signed off.
