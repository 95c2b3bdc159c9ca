.. =============================================================
.. r18_release_12.rst
.. The release run of release 1.2
.. =============================================================

=============================
r18: Release Run of 1.2
=============================

1 Command and Folder
====================

The release run is one ``make signoff`` on a fresh clone, in an empty build
folder, on one host of 15 cores and 47 GB, with no swap file:

    git clone /work/main /var/cache/dubline_hao/rel12/dubline_hao   (commit 7310822)
    ln -s /var/cache/dubline_hao/rel12/build build                  (empty folder)
    /usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 16:21:47 UTC on 2026-12-23. A loop sampled the machine's memory
in use, its swap and the largest resident size of any OpenROAD, Yosys,
KLayout or Verilator process every 30 s. No stamp, date or setting was
changed between stages. Two things happened beside the run, and both are
recorded here:

* At 17:11:40 UTC, during ``groute``, the clone was fast-forwarded to
  14e9166. That commit changes only files that no stage's stamp reads:
  ``tests/cases/vt_slvt_swap.tcl`` (the fault skips the do-not-touch spares,
  which had made the sign-off faults check fail on r17's final database),
  ``tests/cases/hold_buffers_spare_named.tcl`` with its release-only
  ``[[fault]]`` entry in ``signoff/dubline_hao.toml``,
  ``scripts/check_hold_buffers.tcl`` (spare delay cells are set apart only
  while idle), and ``doc/handoff.rst``. The hold-buffer report of the views
  and the own checks therefore ran with the script of 14e9166, and sign-off
  with the configuration of 14e9166.
* From 17:50 to 18:50 UTC a trial build of the third routing attempt
  (``runs/r19_route_attempts.rst``) ran on one thread in a folder of its
  own. It shared the machine with the first pass of detailed routing and was
  then stopped, so that detailed routing had the host's remaining core.

2 Stage Times
=============

The times below come from ``logs/runtime.txt`` of the build, in seconds,
beside r16 (to global routing) and r17 (from detailed routing on), which ran
on a machine shared with probes and checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r16, r17
   * - synth
     - 273
     - 470
   * - floorplan, pdn, scan
     - 24, 33, 16
     - 102 (together)
   * - global_place, spares
     - 171, 19
     - 359, 29
   * - place
     - 313
     - 375
   * - cts, stitch
     - 674, 31
     - 758 (together)
   * - cts_repair, shift_repair
     - 612, 137
     - 738 (together)
   * - groute, groute_shift
     - 1,847, 1,041
     - 3,381 (together)
   * - droute
     - 11,911
     - 10,707
   * - eco_extract, eco_swap, eco_swap_shift
     - 90, 206, 178
     - --

3 Detailed Routing
==================

Detailed routing ran on its pinned 14 threads and gave the markers of r16 and
r17 pass for pass::

    [INFO DRT-0267] cpu time = 01:23:14, elapsed time = 00:06:00, memory = 1018.58 (MB), peak = 1071.15 (MB)
    [INFO DRT-0199]   Number of violations = 27179.
    [INFO DRT-0267] cpu time = 07:34:58, elapsed time = 00:39:24, memory = 23531.12 (MB), peak = 26926.80 (MB)
    [INFO DRT-0199]   Number of violations = 3637.
    [INFO DRT-0267] cpu time = 11:02:26, elapsed time = 00:57:25, memory = 25437.62 (MB), peak = 30167.31 (MB)
    [INFO DRT-0199]   Number of violations = 2179.
    [INFO DRT-0267] cpu time = 08:18:47, elapsed time = 00:44:12, memory = 25209.03 (MB), peak = 30167.31 (MB)
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0267] cpu time = 04:30:37, elapsed time = 00:25:17, memory = 25094.74 (MB), peak = 30167.31 (MB)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0267] cpu time = 00:17:43, elapsed time = 00:13:02, memory = 24915.14 (MB), peak = 30167.31 (MB)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0267] cpu time = 00:03:32, elapsed time = 00:03:28, memory = 24915.14 (MB), peak = 30167.31 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:46:15, elapsed time = 00:07:50, memory = 24915.14 (MB), peak = 30167.31 (MB)
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 33:34:27, elapsed time = 03:10:48, memory = 24915.20 (MB), peak = 30167.31 (MB)

Against the goal of 2 hours and 32 GB with no marker at the end:

* Markers: 0 at the end. Met.
* Memory: the router's peak was 30,167 MB. The largest sampled resident size
  was 30,891,900 kB (29.5 GiB) at 19:13 UTC, in iteration 1, and the
  machine's memory in use peaked at 30,908 MB. No sample showed swap in use.
  Met.
* Time: 3 h 10 min 48 s in the router and 11,911 s for the stage, against
  r17's 2 h 51 min and 10,707 s. Missed, by 1 h 11 min.

Every pass took longer than in r17. The first pass took 39:24 against 31:25.
It shared the machine with the one-thread trial build, so that 15 threads
ran on 15 cores. Iteration 1 took 57:25 against 56:41, and it shared the
machine for its first 16 minutes or so. Iterations 2 and 3 took 44:12 and
25:17 against 40:50 and 19:39, with no other job running. CPU time went up in the
same way (33:34:27 against 29:58:45), so the host ran slower than in r17.
The marker counts, which depend only on the input database and the thread
count, were the same in every pass.

4 Threshold ECO
===============

The threshold ECO read the routed database as r17's did, and swapped no
cell:

    eco_swap: start: setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss
    eco_swap: end: 0 cells swapped to SLVT; setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss

5 Repair ECO and Final Database
===============================

The repair ECO repeated r17's changes cell for cell:

* eco_func (229 s): net ``_005539_``, 1 pin over the slew limit at SS,
  buffered by ``eco_slew_buffer_0`` beside
  ``u_egress_control.u_fabric_rx.port_cell[82]``; 24 hold buffers.
* eco_hold_func (115 s) and eco_hold_shift (103 s), at FF alone: 89 and 3
  hold buffers.
* eco (945 s): 234 nets routed in 6 windows, 0 markers, no pin left
  unreached, no net without wires, and no wiring changed on any of the
  93,102 nets outside the change (522 s, peak 7.83 GB). Worst hold slack
  after it: +10.0 ps.
* finish (22 s): worst hold slack +10.1 ps, as in r17.

6 Session Boundary
==================

The run wrote ``final.odb`` at 21:41 UTC and went on to the GDS and views.
The session had to land by 22:05 UTC, within six hours of its start, so the
run was stopped in ``make gds``, before the views and the sign-off run. That
is 5 h 20 min from the start. A whole run from an empty folder needs about
7.5 hours on this host: 1 h 27 min to global routing, 3 h 19 min of detailed
routing, 27 min of ECO, about 47 min for the GDS and views (r17's stage times),
and about 75 minutes for sign-off beside the own checks. That does not fit
in one session, so the run will be resumed in the same clone and build
folder with the same command, and each session boundary will be recorded
here. No stamp, date, setting or file of the build was changed at the
boundary.

7 End of the Run
================

When the next session began (2026-12-23 22:04 UTC), the host was a new
machine of the same kind, and the clone, its build folder and the memory
samples of this run were gone. The run therefore cannot be resumed, and it
ends here without a GDS, views or a sign-off verdict. Its figures above stay
as they were read from its logs in the session that ran it. Release 1.2 needs
a new release run from an empty folder.

8 Not Done
==========

* The GDS, views and their checks, the whole sign-off run and the own checks
  of this build never ran: the host was replaced first (section 7).
* Timing of the final database was read only from the ECO stages' own
  reports (hold +10.1 ps at FF), not from ``make paths`` or sign-off.
