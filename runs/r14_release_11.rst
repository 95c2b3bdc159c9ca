.. =============================================================
.. r14_release_11.rst
.. Hold repair of ECO 1 and the release run of releases 1.0 and 1.1
.. =============================================================

=====================================================
r14: Hold Repair of ECO 1 and Release Run of 1.0, 1.1
=====================================================

Run r14 continues r12 and r13 in the same clone and build folder, on the
same host, in a new session. It repairs the last hold miss of ECO 1, writes
release 1.1's final database, views and ``[frozen]`` table, and runs
``make signoff`` for both releases.

1 Commands and Session Boundary
===============================

The release run is one ``make signoff`` resumed over two sessions in one
clone and build folder (``build/`` a link to
``/var/cache/dubline_hao/main_build``), on one host of 15 cores and 47 GB
with a 16 GB swap file added by hand.

.. list-table::
   :header-rows: 1

   * - Session
     - Commit
     - Command
     - What it built
   * - 1 (2026-12-22, 15:16 to 20:14 UTC)
     - 97ae5ee (r12)
     - ``make build/dubline_hao/final.odb THREADS=8``
     - release 1.0, every stage from synthesis to ``final.odb``
   * - 1 (2026-12-22, 20:48 to 22:30 UTC)
     - 6388f0f to f0c141b (r13)
     - ``make eco-place``, ``make eco-route-window``
     - ECO 1 patched, placed and routed (``8_1_patch.odb`` to ``8_4_route.odb``)
   * - 2 (from 22:55 UTC on 2026-12-22)
     - f42247b (``eco/repair.tcl`` as committed there)
     - ``make eco-repair THREADS=8``, ``make eco-finish THREADS=8``, ``make eco-views THREADS=4``
     - ``8_5_repair.odb``, release 1.1's ``final.odb``, ``final.v``, GDS and views
   * - 2 (2026-12-23, from 00:41 UTC)
     - cca4567
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - nothing rebuilt; both sign-off runs and the own checks of both databases

Between the sessions no stage of release 1.0 ran again. At the start of
session 2 every one of release 1.0's 14 stamps was recomputed from the
checkout (``make build/dubline_hao/*.stamp``) and none changed; their files
kept the dates of session 1 (15:16 UTC), and the databases theirs (16:28 to
20:12 UTC). The first ``make eco-repair`` of session 2 was given
``ROUTE_THREADS=8`` on the command line. ``ROUTE_THREADS`` is a setting of
release 1.0's routing stages, and the ECO's patch stage reaches 1.0's final
database as an order-only prerequisite, so five stamps (groute, routes,
droute, eco, finish) changed and global routing of 1.0 started. It was
stopped within a minute, before it wrote a database
(``7_1_groute.odb`` kept its date of 16:28 UTC). The five stamps were then
computed again with the committed settings, which gave files that a second
pass left unchanged, and their dates were set back to session 1's. The
stamps' hashes at the release run (first 16 hex digits) are:

.. list-table::
   :header-rows: 1

   * - Stamp
     - sha256
   * - synth
     - 025e318b404eaad4
   * - floorplan
     - e7ec8e7340689aae
   * - pdn
     - b85a77f27079fc15
   * - scan
     - df4d9d8ca6584bc6
   * - global
     - 5d1cf9dda524ef74
   * - place
     - f5af19abba3a99ba
   * - cts
     - a81595cd56d30d8a
   * - stitch
     - 472d17b4b1f13469
   * - cts_repair
     - 64f48091a890fcf2
   * - groute
     - 9a6f8d4836fa8a2c
   * - routes
     - 89411c9588ce64d6
   * - droute
     - 6c3309987bd585a2
   * - eco
     - 75d1f9c5d22fc112
   * - finish
     - 458dd28573804d98

The ECO's stamps for patch, scan, place and route were likewise unchanged
from session 1. ``eco/eco1.mk`` now says that ``ROUTE_THREADS`` must not be
given on the command line.

2 Hold Repair
=============

r13's hold repair stopped with 2 to 3 M1 markers in its window. The window
was routed again from its saved DEF with eight passes, so that the router
wrote its marker report::

    violation type: Metal Spacing
        srcs: net:eco1_020324 net:_022451_
        bbox = (100.0170, 117.8980) - (100.0260, 117.9270) on Layer M1

The components of the window's DEF around that point showed the cause. The
delay cell ``eco1_hold_114099`` stood at (100.008, 117.72) in orientation
FS, over cells of row 428 (orientation N), while the filler that it was to
replace, ``FILLER_429_1812``, stood again at (100.008, 117.99) FS. The script
set the delay cell's location first and its orientation second; ``setOrient``
keeps the origin, not the box, so the flipped cell landed one row lower, on
top of other cells, and the filler step filled its empty site again.

The fix (f42247b) sets the orientation first, names the new filler
``ECO1_HOLD_FILLER_*``, and runs ``check_placement`` before routing, so that
a cell off its row stops the stage. The repair then gave::

    repair: 2 endpoints, 10 nets to route
    window 1: markers 0, nets routed 10 of 10, 27 s, scratch peak 1.72 GB
    window_route: nets outside the change with other wiring: 0 of 94120
    window_route: 147 s, peak 8.80 GB in this session, 1.72 GB in a window session

The two delay cells (HB1xp67) sit on ``engine[1].thresholds_final`` SI,
which was at -1.5 ps, and on ``engine_done[2]`` D, which was at +9.6 ps,
under the ECO's hold margin of 10 ps. In the sign-off timing of the final
ECO database, the first is at +12.3 ps at FF in both modes, and the worst
hold path of the ECO's logic is ``engine_done[2]`` to ``arbiter_mask[3]`` SI
at +13.4 ps. The 13 endpoints below the margin outside the ECO (worst
``u_cell_store.u_sram.u_macro/addr_in[5]`` at +6.4 ps, as in 1.0) were left.

3 Final Database and ``[frozen]`` Table
=======================================

``make eco-finish`` writes ``build/eco1/final.odb`` and ``final.v`` from the
repaired database (17 s). The ``[frozen]`` table lies in
``signoff/dubline_hao_eco1.frozen.toml``, generated by
``eco/frozen_table.py`` from the ECO's reports. A first try listed the
removed gates, the 410 filler cells taken out under new cells and the four
new flops by their register names; the check gave::

    FAIL  frozen       4 of 6 items passed, 364 s
            fail clock_tree: 4 changes: u_egress_control.u_ramp.engine_done[0]$_SDFFE_PP0P_ (added), ...
            fail listed: 414 frozen.except names that match no change: FILLER_381_1700, ...
            note: placement: frozen.except allows 195 changes

The check counts no filler, and names a flop by its instance name. With the
195 removed gates and the four flops' instance names, a partial run
(``--only frozen,goals``, ``build/eco1/signoff/try2``) gave::

    PASS  frozen       6 of 6 items passed, 235 s
            note: placement: frozen.except allows 195 changes
            note: clock_tree: frozen.except allows 4 changes
            note: cells_added = 378, with no bound
            note: cells_removed = 195, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 1251, with no bound

The 378 added cells are the patch's 376 and the two delay cells. The goals
were then bound: cells added at most 500 (the patch's own bound,
``ECO_MAX_CELLS``), none resized and none moved. ``make eco-frozen-check``
compares the committed table with one generated from the reports; with one
removed gate's name changed in the committed file it failed with "differs
from the ECO's reports", and it passes on the committed file.

A partial run of the timing and layout checks on the same database
(``--only frozen,goals,placement,routing,slack,clocks,electrical,parasitics``,
``build/eco1/signoff/try1``) passed placement, routing (1,936 s), slack (every
mode and corner; it failed only on the pending row of r13, which was then
removed), clocks, electrical and parasitics.

4 Release Run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit cca4567 started
at 00:41 UTC and ended at 01:45 UTC. It rebuilt nothing (release 1.0's and
the ECO's stamps unchanged, views of both releases up to date), passed
``make eco-frozen-check``, and ran three jobs side by side: the sign-off run
of each release with 6 checks at a time, and the own checks of 1.0 and then
of 1.1. The memory in use peaked at about 42 GB of 47; the swap file was not
used. Its last lines::

    ECO OWN CHECKS PASS
    release 1.0: SIGNOFF PASS dubline_hao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    release 1.1: SIGNOFF PASS dubline_hao_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF TARGET DONE: see the verdicts above

``record`` is not applicable because ``--record`` wrote the figures: the 17
rows of ``dubline_hao`` in ``runs/signoff.csv`` came out unchanged, and 17
rows of ``dubline_hao_eco1`` were added. ``faults`` is not applicable to
release 1.1, whose configuration lists no fault; release 1.0's own faults
passed in its run. The checks of release 1.1 that bear on the ECO gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (``build/eco1/signoff/full``)
   * - frozen
     - 6 of 6 items; 195 removed gates and 4 new clock sinks allowed
   * - equiv, rtl
     - pass against the resynthesized patched RTL and the patched RTL (scan_en and test_mode at 0)
   * - bench, gatesim
     - 17 of 17 items; 24 of 24 on the synthesized and final ECO netlists
   * - mutants, coverage
     - 96.7% and 95.0% (the two survivors of 1.0 in ``reassembly.sv``); 99.66% of lines, 99.31% of branches
   * - slack
     - 42 of 42 items, every mode and corner
   * - clocks, electrical, constrained, sdc, exceptions
     - pass
   * - routing, lvs
     - pass; lvs traces the GDS's metal to the cells' pins (the kit has no LVS deck)
   * - drc
     - 0 markers in judged rules on 85 of 425 windows (56,019 in 16 rules that stock blocks break, against 55,935 in 1.0); the windows hold 32 of the 376 placed ECO cells
   * - goals
     - 13 of 13: cells added 378 (at most 500), resized 0, moved 0; removed 195 and nets rerouted 1,251 recorded
   * - power, ir
     - 93.55 mW (1.0: 93.53 mW); drop 1.66% on VDD, as 1.0

The own checks on release 1.1's final database (``make eco-own-checks``):
floorplan and 16 chains holding 20,832 scan flops, utilization 57.2%;
clk_core insertion 321.7 ps and skew 70.3 ps at SS (1.0: 320.7 and 70.3);
the test clock's window 70.3 ps at SS and 61.7 ps at FF (1.0: 70.3 and 60.6);
hold buffers 694.8 um2, 4.49% of standard-cell area, the two new delay cells
counted; SLVT 3.9% of cells; the scan shift simulation passes every one of
the 16 chains; the four-state simulation passes; and the six hand-off SDCs
of 1.1 pass their plain OpenSTA check. The own checks of release 1.0 gave
the figures of r10 and r12.

5 Worst Paths
=============

The worst setup paths at SS and hold paths at FF of both final databases,
from the sign-off runs' timing tables (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.0
     - Release 1.1
   * - func, setup at SS
     - +23.73 ``u_config.entry_data[0][23]`` D from ``engine_read_field[2]``; +24.27 ``overflow_drop``; +24.46 ``counter_event[3]``
     - +13.60 ``u_pacer.fabric_credit[2][0]`` D from ``u_reset_core.stage_2``; +17.09 and +17.76 ``entry_data[0][23]``, ``[1][23]``
   * - func, hold at FF
     - +6.42 ``u_cell_store`` SRAM ``addr_in[5]``; +7.46 ``g_bank[10].data[74]`` SI; +7.83 ``g_bank[27].data[125]`` D
     - +6.42 the same SRAM pin; +6.58 ``g_bank[27].data[125]`` D; +7.20 ``g_bank[11].data[111]`` D
   * - shift, setup at SS
     - +71.86 ``u_pacer.fabric_credit[8][7]`` D from ``rst_core_n``
     - +54.53 ``u_pacer.fabric_credit[2][0]`` D from ``rst_core_n``
   * - shift, hold at FF
     - as func
     - as func

The ECO's worst setup path lost 52.5 ps: ``fabric_credit[2][0]`` D was at
+66.1 ps in 1.0. The path runs from the core reset synchronizer through the
reset's enable tree. The patched cones of the tick counter and the done
flops read two nets of that tree, ``_026941_`` (2 loads in 1.0, 6 in 1.1)
and ``_026981_`` (13, now 18), and both were routed again in the ECO's
window, which slows the stages that drive them. The path meets timing, so
it was not repaired; a patch that took its reset term from a buffer of its
own would have left that tree as it was. The hold paths below +10 ps all
lie outside the ECO and are 1.0's.

6 Views of Release 1.1
======================

``make eco-views THREADS=4`` wrote the GDS (checked against the DEF by
``flow/gds.py``), the scan-inserted netlist, the LEF, the Liberty views at
SS, TT and FF (one session a corner), the SPEF, the six hand-off SDCs (each
checked in plain OpenSTA as it was written) and the hold-buffer report, into
``build/eco1/views``. The report counts 6,807 HB4xp67 cells of 1.0 and the
2 HB1xp67 cells of the ECO. The picture ``r14_release_11.png`` is release
1.1's final database (``make -o build/eco1/final.odb report
REPORT_STAGE=final BUILD_DIR=build/eco1``); at this scale it does not differ
from 1.0's.

7 Not Done and Noticed
======================

- The sign-off drc check samples 85 of the die's 425 windows. Its windows
  held 32 of the 376 placed ECO cells; the rest of the ECO's area was judged
  by the router's own checks (0 markers in each window) and by the routing
  check of the LEF's rules, not by the kit's deck.
- Six further draws of the drc windows on release 1.1's final database,
  ``signoff run signoff/dubline_hao_eco1.toml --only drc --seed N`` for N of
  2 to 7 (``build/eco1/signoff/drc_seedN``), each passed with no marker in a
  judged rule (55,338 to 63,229 markers in 14 to 17 rules that stock blocks
  break). ``eco/drc_cover.py`` counts the placed ECO cells whose origin lies
  inside a window of each draw: 32 (the full run), 198, 126, 110, 195, 197
  and 189, together 326 of 376. The last 50 lay in no window of seven draws;
  why was not found. The two delay cells are not in that count.
- With ``BUILD_DIR=build/eco1``, make warns that the ECO's rules for
  ``scan.stamp`` and ``place.stamp`` override the flow's rules of the same
  name; the ECO's rules are the ones used. Renaming them would run the ECO
  stages again.
- The patch is 376 cells against the plan's 50 to 150, as in r13.
- A rejection by another engine with bit 2 set is not tested (r13).
