.. =============================================================
.. runs.rst
.. Table of implementation runs
.. =============================================================

=====================
Dubline-HAO Run Table
=====================

The RTL of releases 1.0 and 1.1 is frozen at commit 79024ff, the RTL of runs
r04 to r06. Release 1.2's RTL is frozen at commit c890611, which applies ECO 1's
signed-off patches to it verbatim. Release 1.4's RTL is release 1.3's sources (ECO 2's
patches applied at 080758e) with four faults mended (69396a9, merged at
34ad641), each with a failing check recorded in ``repair_bench.rst``. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit and in a run
record here.

Every run that decided something is listed below with the stage it reached.
Slack is at SS for setup and at FF for hold, in ps, with ideal clocks before the
clock tree, propagated clocks after it, and estimated parasitics before the
final database. Placed cells exclude tap cells. A dash marks a figure that the stage
does not give yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
     - Record
   * - r01
     - 8a5a049 (RTL, 8 engines)
     - placement
     - -352
     - -956,150
     - -20.2
     - not kept
     - 
     - 13,441
     - 79,604
     - r01_first_placement.rst
   * - r02
     - 512ac5e
     - placement
     - -123
     - -313,717
     - -19.8
     - 0 tiles
     - 
     - 12,715
     - 75,031
     - r02_crossing_bound.rst
   * - r03
     - working tree
     - placement
     - +34.7
     - 0
     - -19.8
     - 
     - 
     - 13,812
     - 82,986
     - r03_pipelined_rtl.rst
   * - r04
     - 79024ff
     - placement
     - +34.8
     - 0
     - -20.4
     - 13 tiles
     - 
     - 13,618
     - 80,524
     - r04_placed.rst
   * - r05
     - 338cbe8
     - clock tree, repair
     - +20.0
     - 0
     - +14.7
     - 
     - 
     - 15,009
     - 89,367
     - r05_clock_tree.rst
   * - r06
     - 1129deb
     - global route
     - +9.2
     - 0
     - +10.9
     - 0 (23.97% used)
     - 
     - 
     - 
     - r06_route.rst
   * - r06
     - 1129deb
     - routed, sign-off run
     - -3.7
     - -9.2
     - -75.5 (shift)
     - 0
     - 160 (2 rules)
     - 15,035
     - 89,600
     - r06_route.rst
   * - r07
     - a5c856d (trial)
     - clock tree, repair, on the r06 placement
     - +19.6
     - 0
     - +15.0
     - 
     - 
     - 15,264
     - 
     - r07_clock_trees.rst
   * - r07
     - e4ac46b (trial)
     - power grid alone, drc and ir
     - 
     - 
     - 
     - 
     - 0 at the grid
     - 
     - 
     - r07_power_grid.rst
   * - r07
     - 7dc818d (trial)
     - ECO on the r06 routed block
     - -3.5
     - 
     - +9.4
     - 
     - not routed
     - 
     - 
     - r07_eco_trial.rst
   * - r08
     - 7dc818d
     - global route
     - +24.1
     - 0
     - +14.8
     - 0 (28.70% used)
     - 
     - 15,398
     - 92,355
     - r08_route.rst
   * - r08
     - 512112c (finish)
     - routed, sign-off run
     - -12.7
     - -15.3
     - +6.5
     - 0
     - 0 judged
     - 15,398
     - 92,355
     - r08_route.rst
   * - r09
     - 3af905f (fresh clone)
     - global route; stopped in detailed routing
     - +37.5
     - 0
     - +11.1
     - 0 (28.71% used)
     - 
     - 15,452
     - 92,793
     - r09_release_attempt.rst
   * - r10
     - 3af905f to dc51ec0 (same clone as r09)
     - routed, threshold ECO, GDS, sign-off run (SIGNOFF FAIL: routing; drc open)
     - +23.7
     - 0
     - +6.4
     - 0
     - 0 router markers; 36,526 at sign-off, patches dropped by the ECO
     - 15,452
     - 92,793
     - r10_release.rst
   * - r10
     - e23761f, 6a5c399 (same clone; ECO, finish, GDS rebuilt)
     - rebuilt final database, sign-off routing, drc, lvs with --only
     - +23.7 (ECO stage)
     - 0
     - +6.4 (ECO stage)
     - 0
     - routing passes; no judged DRC rule; LVS passes
     - 15,452
     - 92,793
     - r10_release.rst
   * - r10
     - 9ebbc9e (same clone; views again)
     - whole sign-off run full3 (SIGNOFF PASS) and release run (SIGNOFF PASS)
     - +23.7
     - 0
     - +6.4
     - 0
     - no judged DRC rule; routing and LVS pass
     - 15,452
     - 92,793
     - r10_release.rst
   * - r11
     - working tree (trial on a copy of r12's routed database)
     - placement ECO of r10's trial, 24 nets routed in 5 windows
     - +23.7 (func session)
     - 0
     - +10.1 (shift, extracted)
     - 
     - 0 router markers; 0 of 93,935 other nets changed
     - 
     - 
     - r11_window_route.rst
   * - r12
     - 97ae5ee (fresh clone, new host)
     - 1.0 rebuilt to the final database, the start of ECO 1
     - +23.7
     - 0
     - +6.4
     - 0
     - 0 router markers, 1,028,166 vias
     - 15,452
     - 92,793
     - r12_rebuild.rst
   * - r13
     - 6388f0f to 40e8e59 (clone of r12)
     - ECO 1 patched and placed on r12's final database; routed in one window
     - --
     - --
     - --
     - --
     - 14 router markers (first try, stopped); 0 in the second try, 0 other nets changed
     - --
     - --
     - r13_eco1.rst
   * - r14
     - cca4567 (r12 and r13's build folder, second session)
     - ECO 1 hold repair, release 1.1 finished; ``make signoff`` of both releases
     - +13.6 (1.1)
     - 0
     - +6.4
     - 0
     - 0 router markers in the repair window; drc passes in both releases
     - 15,468
     - 92,976
     - r14_release_11.rst
   * - r15
     - 4c675c8 (probes on release 1.0's routing input)
     - detailed-routing probes: rail cuts removed, fill after routing
     - --
     - --
     - --
     - 0
     - 28,310 first-pass markers (r12: 28,287); peak 25.3 GB against 38.1 GB
     - --
     - --
     - r15_route_diagnosis.rst
   * - r16
     - 51ca5d7 (detailed routing 4c675c8)
     - release 1.2: spares, global routing, detailed routing through iteration 3
     - +39.1 (estimate at global routing)
     - 0
     - +10.6 (estimate)
     - 0
     - 40 router markers after iteration 3 (27,179 after the first pass); peak 30.8 GB
     - --
     - --
     - r16_first_run.rst
   * - r17
     - 2364b0e (stages to global routing r16's; detailed routing 72cc05f; ECO chain 8640ede)
     - release 1.2: detailed routing, threshold and repair ECO, final database, views; whole sign-off run stopped by hand before its last checks; partial runs then passed exceptions, clocks, constrained, sdc and (after 14e9166) faults; own checks pass; no verdict
     - +46.8
     - 0
     - +10.1
     - 0
     - 0 router markers (2 h 51 min, peak 31.4 GB); drc passes; ECO windows 0 markers
     - 15,431.9 (hold-buffer check)
     - 92,755
     - r17_route_and_repair.rst
   * - r18
     - 7310822 (flow); 14e9166 (sign-off configuration and fault scripts, pulled during groute)
     - release run of 1.2: make signoff on a fresh clone in an empty build folder; final database written, stopped at the session's end in make gds; the host was then replaced, so the run ends without GDS, views or verdict
     - +46.8 (threshold ECO's reading of the routed database)
     - 0
     - +10.1 (finish stage's estimate)
     - 0
     - 0 router markers (3 h 10 min, peak 30.2 GB, sampled 29.5 GiB, no swap); ECO windows 0 markers
     - --
     - --
     - r18_release_12.rst
   * - r19
     - 507fd0a (attempt two: r17's flow with PDN_M5_PITCH 10.8; attempt three: PLACE_PAD_PIN_DENSITY 30)
     - routing goal, attempts two and three: trial builds to global routing (again on r20's host, THREADS=7); route probes on r20's host: attempt three through iteration 1 (42:43, 26,741 then 3,559 markers, against about 51:50, 27,179 and 3,637 in r20), attempt two through the first pass (17:35, 24,572 markers, against 19:24 and 27,179); both settings stay off
     - +37.8 (attempt two, estimate at global routing)
     - 0
     - +10.1 (estimate)
     - 0
     - probes only: 3,559 markers after iteration 1 (attempt three), 24,572 after the first pass (attempt two)
     - --
     - --
     - r19_route_attempts.rst
   * - r20
     - 6426f21
     - release run of 1.2: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone in an empty build folder, in one session (3 h 10 min 43 s); final database, GDS, views, own checks pass; SIGNOFF PASS (28 passed); on the same database signoff --release: SIGNOFF PASS (30 passed, all 9 faults)
     - +46.8
     - 0
     - +10.1
     - 0
     - 0 router markers (1 h 34 min, router peak 31.8 GB, sampled 30.9 GiB, no swap); ECO windows 0 markers; drc passes
     - 15,431.9
     - 92,755
     - r20_release_12.rst
   * - r21
     - a13a6e3 (working tree, survey script not yet committed)
     - survey of release 1.2's final database of r20 before ECO 2: make eco2-survey THREADS=4 (4 min 15 s); spares within reach of the changed registers, pin access (198 pins, none blocked), core reset tree, slack of every path that the change loads, clocks of the spare flops
     - +46.8
     - --
     - +10.1
     - --
     - --
     - --
     - --
     - r21_eco2_survey.rst
   * - r22
     - a13a6e3 to 8c8d233 (working tree; build/dubline_hao a copy of r20's)
     - ECO 2 on r20's final database: change with 42 spares (third drawing), 81 nets routed again in one window, final database, views, own checks; whole sign-off run of release 1.3 first failed frozen (layer list) and record with 28 passed, then after the fixes SIGNOFF PASS (30 passed)
     - +46.3
     - 0
     - +9.3
     - --
     - 0 router markers in the window, 0 of 93,298 other nets changed; drc passes
     - 15,431.9
     - 92,755
     - r22_eco2_change.rst
   * - r23
     - 8c8d233 (fresh clone)
     - release run of 1.2 and 1.3: make signoff THREADS=8 SIGNOFF_FLAGS="--record --release" on a fresh clone in an empty build folder, no swap, 3 h 40 min; 1.2 SIGNOFF PASS with --release (30 passed, faults 9 of 9); 1.3's run refused the two flags; own checks and views of both pass; release bars on 1.3's final database in a run of its own: SIGNOFF PASS (31 passed)
     - +46.3 (1.3), +46.8 (1.2)
     - 0
     - +9.3 (1.3), +10.1 (1.2)
     - 0
     - 0 router markers (1 h 33 min, router peak 31,207 MB, no swap); ECO window 0 markers; drc passes
     - 15,431.9
     - 92,755
     - r23_release_13.rst
   * - r24
     - acb9b9e, resumed at ea2af7d (fresh clone)
     - release run of 1.4: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone in an empty build folder, no swap; the eco stage stopped once on a net without wires and the run went on from eco_func after the fix; SIGNOFF PASS (29 passed, faults 4 of 4), own checks and views pass; release bars in a run of their own: SIGNOFF PASS (30 passed, faults 10 of 10, record 19 of 19)
     - +26.5
     - 0
     - +9.6
     - 0
     - 0 router markers (1 h 53 min, router peak 31,134 MB, no swap); ECO windows 0 markers; drc passes
     - 15,592.6
     - 94,400
     - r24_release_14.rst
