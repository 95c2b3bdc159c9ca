.. =============================================================
.. r09_release_attempt.rst
.. make signoff from a fresh clone, stopped in detailed routing
.. =============================================================

==================================================
r09: make signoff From a Fresh Clone, to Routing
==================================================

Run r09 is ``make signoff THREADS=8`` on a fresh clone of commit 3af905f,
with ``build/`` a link to a new, empty folder under ``/var/cache``. It carried
the fixes for the two items that r08 left open (func setup at SS and signal
slew at SS) and the threshold ECO as a stage of the chain. It reached detailed
routing and was stopped after the first pass, since it could not end within
the session, so it has no final database,
no views and no sign-off verdict. Its figures up to global routing are given
below, with the ECO tried on its globally routed database.

1 Fixes carried
===============

.. list-table::
   :header-rows: 1

   * - r08 item
     - Cause found
     - Fix (commit)
   * - Slew 0.379 ns at SS on ``_076614_/A`` and its neighbours
     - The pins are loads of ``test_mode``, and of the reset-bypass gates
       behind it. Case analysis holds ``test_mode`` at 0 in func and 1 in
       shift, so ``buffer_ports`` left the port unbuffered and
       ``repair_design`` skipped the whole fan-out as constant, while the slew
       check still times it.
     - The case of ``test_mode`` is lifted for ``buffer_ports`` and for every
       ``repair_design`` call of place, cts_repair, groute and groute_shift
       (bce4f12, 3af905f)
   * - Slew over the limit on other nets once extracted
     - Repair on global routes aimed at the limit itself, and the shift repair
       resized cells after the last electrical repair.
     - ``repair_design`` on global routes aims 20% inside the slew and
       capacitance limits (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``), and
       runs again after the shift repair (9b7dfe3)
   * - Func setup -12.7 ps at SS on 3 endpoints
     - r08 lost 37 ps on them from the global-route estimate to extraction,
       against a margin of 25 ps.
     - ``ROUTE_SETUP_MARGIN`` of 40 ps (9b7dfe3), and the threshold ECO for what
       is left
   * - No ECO in ``final.odb``
     - The placement ECO's detailed routing sweeps the whole die.
     - The chain's ECO (``flow/eco_swap.tcl``, ``7_3_eco.odb``) swaps cells to
       their SLVT twins, which differ from the LVT and RVT cells only in the
       implant layer (compared macro by macro in the kit's LEFs), so no wire
       changes (9b7dfe3, bce4f12)

Two earlier starts of the same command were stopped in the clock-tree stage.
The first (9b7dfe3) lacked the ``test_mode`` fix. The second (bce4f12)
buffered the port, but a report of its placed database still showed 0.550 ns at
``_076614_/A``, now behind the new port buffer: ``repair_design`` skipped the
net as constant. 3af905f lifts the case for ``repair_design`` too. A placement
of 3af905f in a separate build then showed no pin of that fan-out over the
limit, and a worst slew of 324.5 ps on the packer's data fan-out, which the
later repairs take.

2 Stages to global routing
==========================

Synthesis, floorplan, scan chains and clock trees gave the same figures as
r08: 80,981 cells of 17,431.7 um2, 56.2% planned utilization, 16 chains (14 in
clk_core of 1,330 or 1,331 flops, 1,364 in clk_lrx, 842 in clk_ltx), line trees
delayed by 11 stages, 5,902 delay cells in func and 886 in shift. Placement
added 579 input buffers (578 in r08; the new one is ``test_mode``'s).

Repair on global routes (``logs/groute.log``)::

    [INFO RSZ-0034] Found 220 slew violations.
    [INFO RSZ-0036] Found 17 capacitance violations.
    [INFO RSZ-0038] Inserted 338 buffers in 165 nets.
    [INFO RSZ-0094] Found 838 endpoints with setup violations.
    [INFO RSZ-0051] Resized 239 instances: 60 up, 0 up match, 0 down, 179 VT
    [INFO RSZ-0046] Found 62 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    worst slack max 38.1
    worst slack min 10.1

The shift repair then fixed 2 setup endpoints and 1 hold endpoint, and its
electrical repair 3 nets. ``reports/groute_shift_electrical.rpt`` lists no
slew, capacitance or fanout violator, and the final global routes had no
overflow::

    Total          4537851       1302954           28.71%             0 /  0 /  0

The flow's report of ``7_1_routes`` (``flow/report.tcl``, placement
estimates), beside r08's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Func setup WNS at SS
     - +24.1 ps
     - +37.5 ps
   * - Func hold WNS at FF
     - +14.8 ps
     - +11.1 ps
   * - Shift setup WNS at SS
     - +41.4 ps
     - +49.1 ps
   * - Shift hold WNS at FF
     - +14.8 ps
     - +11.1 ps
   * - Endpoints, func and shift
     - 43,837 and 46,284
     - 43,837 and 46,284
   * - Placed cells
     - 92,355
     - 92,793
   * - Cell area, utilization
     - 15,398.1 um2, 57.0%
     - 15,452.0 um2, 57.1%
   * - SLVT share of cells
     - 3.8%
     - 3.9%
   * - Delay cells
     - 6,794 (4.5%)
     - 6,807 (4.5%)

The picture of the placed and globally routed database is
``r09_global_route.png`` (cells and macros; wires are not drawn).

3 The threshold ECO on the globally routed database
===================================================

The ECO script was run on ``7_1_routes.odb`` with placement estimates in place
of extraction and a setup margin of 45 ps instead of 10, so that it had work
to do; its database was written to a scratch file::

    eco_swap: start: setup 37.5 ps at ss, hold 11.1 ps at ff, 0 slew violators at ss
    eco_swap: setup round 1: 21 endpoints below 45 ps, 71 cells swapped, setup now 49.3 ps
    eco_swap: hold: 0 endpoints below 5 ps at ff, 0 swaps reverted
    eco_swap: end: 71 cells swapped to SLVT; setup 49.3 ps at ss, hold 11.1 ps at ff, 0 slew violators at ss

71 swaps gave 11.8 ps on the worst endpoint and took no hold. Before that,
on a placed database of the flow before bce4f12 (ideal clocks) with a margin of
60 ps, it swapped 1,280 cells on 382 endpoints, took setup from +34.8 to +73.0
ps, and cut the slew violators from 93 to 7, all on the net of the then
unbuffered ``test_mode`` port, which no swap can reach. Reading the written
database back gave the same 1,893 SLVT cells as the session held. The ECO has
not yet run on a routed database.

4 Detailed routing and the end of the run
=========================================

Detailed routing started on ``ROUTE_THREADS=10``. Pin access took 11 minutes.
The first pass ended after 76 minutes at 28,287 markers, against r08's 35
minutes and 28,574 markers::

    [INFO DRT-0199]   Number of violations = 28287.
    [INFO DRT-0267] cpu time = 11:28:53, elapsed time = 01:16:01, memory = 35371.62 (MB), peak = 37734.84 (MB)

Its progress by elapsed time within the pass:

.. list-table::
   :header-rows: 1

   * - Done
     - 10%
     - 30%
     - 50%
     - 70%
     - 90%
     - 100%
   * - Minutes
     - 2.5
     - 9.3
     - 20.5
     - 36.7
     - 59.9
     - 75.9

This host runs the flow 1.3 to 2.2 times slower than the host of r08, stage by
stage (``logs/runtime.txt``, in s):

.. list-table::
   :header-rows: 1

   * - Stage
     - r08
     - r09
   * - synth
     - 183
     - 305
   * - global_place, place
     - 114, 323
     - 321, 424
   * - cts, cts_repair
     - 480, 405
     - 772, 642
   * - groute, groute_shift
     - 894, 598
     - 1,839, 1,223

Synthesis has the same inputs in both runs, so its 1.67 times is the host's;
the first routing pass, with about the same markers, took 2.2 times as long.
groute and groute_shift also did more repair than in r08 (the larger setup
margin and the two new electrical repairs), and global placement, placement and
the clock tree ran beside a four-thread placement in a separate build. At this
rate detailed routing needs about six hours and ``make signoff`` about nine,
which is longer than the session that started it. The run was stopped after the
first pass, and a 16 GB swap file had been added as a guard, and not used,
while the reports above ran beside it.

5 Detailed routing on 14 threads
================================

To learn whether more threads would bring the run within a session, the same
``flow/droute.tcl`` was started on a copy of r09's ``7_1_routes.odb`` on 14
threads (scratch build, resident memory sampled from ``/proc`` every 20 s) and
stopped during its first pass. Pin access took 7.2 minutes against 11.2.

.. list-table::
   :header-rows: 1

   * - Done in pass 1
     - 10 threads: minutes, GB (router's figure)
     - 14 threads: minutes, GB (router's figure)
   * - 10%
     - 2.5, 12.2
     - 1.9, 13.0
   * - 30%
     - 9.3, 26.5
     - 6.8, 27.7
   * - 50%
     - 20.5, 30.4
     - 14.7, 30.8
   * - 70%
     - 36.7, 32.2
     - 24.8, 32.9
   * - 80%
     - 48.5, 34.6
     - 31.2, 36.0
   * - 90%
     - 59.9, 35.0
     - 37.6, 36.0
   * - 100%
     - 75.9, 35.6
     - 50.6, 36.7
   * - End of pass (markers, peak)
     - 76.0, 37.7 (28,287)
     - 50.7, 39.8 (28,287)

The markers at each step, and at the end of the pass, were the same on both
thread counts, and the pass took 50.7 minutes against 76.0 (1.50 times
faster). The router's peak grew by 2.1 GB for the four added threads, and the
resident peak (VmHWM) of the 14-thread run was already 40.8 GB at the end of
its first pass. r08's whole-run peak on 10 threads was 42.4 GB resident,
reached in a later pass, so the 14-thread peak would lie near 45 GB of the
machine's 47, which was not measured since the later passes did not run.
``ROUTE_THREADS`` stays at 10, whose peak is measured to fit without swap. 14
threads would save about a third of detailed routing (on this host some two
hours), which would still leave ``make signoff`` near seven hours here, beyond
a session.

6 Open
======

- Whether the fixes close func setup and signal slew at sign-off is not known
  until a routed database of 3af905f or later is judged. The two rows stay in
  ``signoff/pending`` with r08's figures.
- The release run (``make signoff`` end to end on a fresh clone, then
  ``--release``) needs a host on which the whole flow fits one session, as
  r08's did (about four and a half hours), or a faster detailed routing.
