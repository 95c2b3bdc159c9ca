.. =============================================================
.. r20_release_12.rst
.. The release run of release 1.2
.. =============================================================

=============================
r20: Release Run of 1.2
=============================

1 Command and Folder
====================

The release run is one ``make signoff`` on a fresh clone, in an empty build
folder, on one host of 15 cores and 47.2 GiB (48,330 MiB), with no swap file:

    git clone /work/main /var/cache/dubline_hao/rel20/dubline_hao   (commit 6426f21)
    ln -s /var/cache/dubline_hao/rel20/build build                  (empty folder)
    /usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 22:28:28 UTC on 2026-12-23 and ran in one session. A loop
sampled the machine's memory in use and the largest resident size of any
process every 30 s. No stamp, date, setting or file of the clone was changed
during the run.

Two trial builds of the routing goal's attempts (``runs/r19_route_attempts.rst``)
shared the host at the start:

* Attempt three (``PLACE_PAD_PIN_DENSITY=30``, ``THREADS=7``), in a clone
  and build folder of its own, ran from 22:11 to 22:56 UTC, beside the
  release run's stages from synthesis to ``cts``. The two builds together
  held 15 threads on 15 cores.
* Attempt two (``PDN_M5_PITCH=10.8``, ``THREADS=7``) started at 22:11 and
  was paused (SIGSTOP) at 22:28 in its ``cts_repair`` stage, before the
  release run began, holding 1.3 GB.

Nothing else ran from the start of detailed routing to its end.

2 Stage Times
=============

The times below come from ``logs/runtime.txt`` of the build, in seconds,
beside r18's, which ran on a slower host of the same kind.

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r18
   * - synth
     - 193
     - 273
   * - floorplan, pdn, scan
     - 15, 19, 9
     - 24, 33, 16
   * - global_place, spares
     - 97, 13
     - 171, 19
   * - place
     - 199
     - 313
   * - cts, stitch
     - 369, 13
     - 674, 31
   * - cts_repair, shift_repair
     - 287, 66
     - 612, 137
   * - groute, groute_shift
     - 930, 456
     - 1,847, 1,041
   * - droute
     - 5,868
     - 11,911

From synthesis to the end of global routing the run took 2,666 s (44 min),
against r18's 5,191 s.

3 Detailed Routing
==================

Detailed routing ran on its pinned 14 threads and gave the markers of r16,
r17 and r18 pass for pass, so its input was the same database::

    [INFO DRT-0267] cpu time = 00:36:31, elapsed time = 00:02:38, memory = 1019.43 (MB), peak = 1071.81 (MB)
    [INFO DRT-0199]   Number of violations = 27179.
    [INFO DRT-0267] cpu time = 03:46:04, elapsed time = 00:19:24, memory = 24168.55 (MB), peak = 27125.13 (MB)
    [INFO DRT-0199]   Number of violations = 3637.
    [INFO DRT-0267] cpu time = 05:45:38, elapsed time = 00:29:47, memory = 27190.93 (MB), peak = 31753.26 (MB)
    [INFO DRT-0199]   Number of violations = 2179.
    [INFO DRT-0267] cpu time = 04:00:15, elapsed time = 00:21:49, memory = 26801.69 (MB), peak = 31753.26 (MB)
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0267] cpu time = 02:11:03, elapsed time = 00:12:18, memory = 26630.89 (MB), peak = 31753.26 (MB)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0267] cpu time = 00:07:39, elapsed time = 00:05:30, memory = 26630.89 (MB), peak = 31753.26 (MB)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0267] cpu time = 00:01:41, elapsed time = 00:01:39, memory = 26630.89 (MB), peak = 31753.26 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:49:51, elapsed time = 00:03:42, memory = 26630.89 (MB), peak = 31753.26 (MB)
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 16:42:15, elapsed time = 01:34:14, memory = 26630.94 (MB), peak = 31753.26 (MB)

Against the goal of 2 hours and 32 GB with no marker at the end:

* Markers: 0 at the end. Met.
* Memory: the router's peak was 31,753 MB. The largest sampled resident size
  was 32,385,488 KiB (30.9 GiB) at 00:02:33 UTC, in iteration 1, and the
  machine's memory in use peaked at 33,440 MiB in the same sample. No swap
  file existed. Met, with 1.1 GiB to spare against 32 GiB. On the same input
  r18's router peaked at 30,167 MB and its sampled peak was 29.5 GiB, so this
  run's peak lies 1.4 GiB higher, with the same markers in every pass.
* Time: 1 h 34 min 14 s in the router and 5,868 s (1 h 37 min 48 s) for the
  stage, fill and database writes included. Met.

The first pass took 19:24 against r18's 39:24 and r17's 31:25, and iteration
1 took 29:47 against 57:25 and 56:41, with the same markers. CPU time was
16:42:15 against 33:34:27 in r18. The difference is the host: pin access,
which ran here with no other job and in r18 with a one-thread build beside it
for its last minutes, took 2:38 here and 6:00 in r18.
The same input and thread count on the hosts of r17 and r18 took 2 h 51 min
and 3 h 10 min, so the time half of the goal is met on this host and missed
on those two.

4 Threshold ECO
===============

The threshold ECO read the routed database as r17's and r18's did, and
swapped no cell::

    eco_swap: start: setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss
    eco_swap: end: 0 cells swapped to SLVT; setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss

5 Repair ECO and Final Database
===============================

The repair ECO repeated r17's and r18's changes cell for cell:

* eco_func (109 s): net ``_005539_``, 1 pin over the slew limit at SS,
  buffered by ``eco_slew_buffer_0``; 24 hold buffers.
* eco_hold_func (59 s) and eco_hold_shift (58 s), at FF alone: 89 and 3 hold
  buffers.
* eco (413 s): 234 nets routed in 6 windows, 0 markers, no pin left
  unreached and no net without wires.
* finish (10 s): worst hold slack +10.1 ps.

The paused trial build of attempt two was resumed at 00:55:37 UTC, when
detailed routing had ended, and ran beside the ECO stages, the GDS and the
views on up to 7 threads until 01:25.

6 GDS, Views and the Sign-off Run
=================================

Stage times after ``finish``, in seconds: def 9, merge 11, gds_check 220.
The sign-off run then started, and beside it ``make -j 3 views
THREADS=2`` wrote every view in about 10 minutes (netlist 11, lef 17,
spef 62, hold_buffers 141, lib_SS 108, lib_TT 111, lib_FF 101, and each
hand-off SDC in 53 to 80 s with its check in 36 to 54 s). Each view is
written only once its own check passes. The own checks followed the views.
The whole target ended at 01:39:12 UTC, 3 h 10 min 43 s after the start,
with exit status 0. The largest resident size of any process in the run
(``/usr/bin/time -v``) was 32,515,336 KiB, the detailed router's.

The sign-off run (``build/signoff/full``, 1,704 s to its last timing check)
ended::

    SIGNOFF PASS dubline_hao: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

* ``lock`` read N/A, since the clone lies outside the folder that holds the
  locked files. ``signoff lock`` in the main checkout at the same commit
  gave ``LOCK PASS`` (0 of 2 locked files missing or changed).
* ``record`` wrote 17 figures to ``runs/signoff.csv`` of the clone, which is
  committed as that run's output.
* ``faults`` passed 3 of 3 items. Its 6 release-only faults are planted only
  with ``--release``, which ``make signoff`` does not pass; section 9 gives
  the run with them.
* drc: 0 markers in the judged rules on 85 of the die's 425 windows, and
  55,292 in the 16 rules that stock blocks break too.
* mutants: the same 2 survivors as every run since r10.

Figures of the run (``report.json``), in ps where not stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
   * - Setup slack at SS, func and shift
     - +46.8 and +81.8
   * - Hold slack at FF, func and shift
     - +10.1 and +10.1
   * - Synthesized cells, placed cells
     - 81,166 and 92,755
   * - Cell area, utilization
     - 15,431.9 um2, 57.06%
   * - Wire length, vias
     - 737,316 um, 1,021,167
   * - Power on the workload (estimate)
     - 93.59 mW, 65.96 mW of it in the macros
   * - Static IR drop (estimate)
     - 1.82% (12.7 mV)

The worst paths of the sign-off run's timing reports, beside release 1.0's
(r12, ``make paths``):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 1.2 (r20)
     - Worst path in 1.2
     - 1.0 (r12)
   * - func, setup at SS
     - +46.8
     - ``u_egress_control.u_reassembly.event_hot[18]`` to ``read_address[24][4]``
     - +23.7 (``u_config.entry_data[0][23]``)
   * - func, hold at FF
     - +10.1
     - ``u_packer.residue_read[4]`` to ``u_packer.g_bank[13].data[4]``
     - +6.4 (cell store macro ``addr_in[5]``)
   * - shift, setup at SS
     - +81.8
     - ``rst_core_n`` to ``u_pacer.g_flow[11].pacing_nonzero``
     - +71.9
   * - shift, hold at FF
     - +10.1
     - as in func
     - +6.4

7 Own Checks
============

``make own-checks`` on the final database (``build/signoff/own_checks.log``)
ended ``OWN CHECKS PASS``:

* Floorplan and chains: planned utilization 56.5% (within 0.5 of 56%),
  measured 57.1% (54.5% to 57.5%), 16 chains holding all 20,856 scan flops.
* Clock trees: insertion at SS 311.4 ps (clk_core), 301.9 ps (clk_lrx) and
  294.8 ps (clk_ltx); skew at SS 72.1, 27.3 and 28.0 ps, macro pins
  included; the test clock's window in shift 72.1 ps at SS and 67.9 ps at FF.
* Hold buffers: 6,224 delay cells, 635.2 um2, 4.12% of the standard-cell
  area; the 24 spare delay cells idle.
* Vt: SLVT 4.1% of cells (3,772 of 92,755), 5.3% of cell area.
* Spares: 744 instances in 57 logic and 12 state clusters, 63.03 um2; 47
  tiles with standard cells and all 3 channels and strips covered; 1,188
  inputs on ties and 594 outputs open; 24 spare flops on ungated leaves and
  chains; clock offsets within -1.7 ps of the leaf mean at FF; chain links
  +14.5 ps or more at FF over 48 links. Largest Manhattan distance from a
  standard cell to a logic cluster: 26.4 um in the tiles, 22.8 um in the line
  transmit strip, 21.5 and 19.2 um in the two channels.
* Scan shift: 16 of 16 chains shifted in the final netlist (1,620 cycles,
  longest chain 1,364).
* Four-state: 600 core cycles after reset release, 0 failures.
* Hand-off SDCs: all six read in plain sta with every port's slack within
  0.01 ps of the original constraints (largest difference 0.0010 ps).

The Liberty views were written one corner a session. Their clock-to-output
arcs follow the corner: the first value of each rising-edge arc lies between
385 and 633 ps at SS, 293 and 479 ps at TT, and 242 and 396 ps at FF.

8 Pictures and the Flow's Report
================================

After the run, ``flow/report.tcl`` (``make tcl TCL=flow/report.tcl
REPORT_STAGE=final``, one thread) and ``make spare-picture`` read the run's
``final.odb`` in a scratch folder that links to it. They drew
``runs/r20_release_12.png`` (scaled to 40% by ``convert``) and
``runs/r20_spares.png``. The flow's report of the final database, with SS and
FF loaded in one session and its own extraction, gave::

    mode func
    group        corner check    WNS (ps)     TNS (ps)    failing  endpoints
    clk_core     ss     setup        46.8          0.0          0      38782
    clk_core     ss     hold         27.7          0.0          0      38782
    clk_lrx      ss     setup       813.3          0.0          0       2734
    clk_lrx      ss     hold         39.6          0.0          0       2734
    clk_ltx      ss     setup       754.4          0.0          0       2018
    clk_ltx      ss     hold         39.5          0.0          0       2018
    all          ss     setup        46.8          0.0          0      43869
    all          ss     hold         27.7          0.0          0      43534
    clk_core     ff     setup       259.3          0.0          0      38782
    clk_core     ff     hold         10.1          0.0          0      38782
    clk_lrx      ff     setup       956.9          0.0          0       2734
    clk_lrx      ff     hold         12.1          0.0          0       2734
    clk_ltx      ff     setup       940.5          0.0          0       2018
    clk_ltx      ff     hold         12.0          0.0          0       2018
    all          ff     setup       250.7          0.0          0      43869

Its figures agree with the sign-off run's worst setup at SS (+46.8 ps) and
hold at FF (+10.1 ps). Its hold at SS (+27.7 ps) differs from the sign-off
run's (+31.2 ps), which loads one corner a session.

.. image:: r20_release_12.png

.. image:: r20_spares.png

9 Sign-off Run with the Release Bars
===================================

``make signoff`` does not pass ``--release``, so its sign-off run left out
the 6 release-only faults. After the route probe of attempt three had ended,
the main checkout at fa0cb19 (the flow of 6426f21 with the run's records)
was linked to this run's build folder, and the sign-off command ran once
more on the same final database, alone on the host:

    ln -sfn /var/cache/dubline_hao/rel20/build build
    signoff run signoff/dubline_hao.toml --release -j 12 --out build/signoff/release

It took 24 min 43 s (largest resident size 11,361,360 KiB) and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 250 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dubline_hao: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in section 6. With the release bars, ``lock``
compared the 2 locked files, ``faults`` planted all 9 faults, the 6
release-only ones among them, and each own check failed on its fault as it
should, and ``record`` found the run's figures within 2% of
``runs/signoff.csv`` as renewed by the release run.

10 Not Done
===========

* ``make signoff`` itself does not pass ``--release``; the release bars were
  applied in the separate run of section 9, on the same database.
