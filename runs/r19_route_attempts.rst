.. =============================================================
.. r19_route_attempts.rst
.. Second and third attempts at the detailed-routing goal
.. =============================================================

=========================================
r19: Routing Goal, Attempts Two and Three
=========================================

1 Goal and the first attempt
============================

The goal for release 1.2 is detailed routing within 2 hours and a resident
peak of 32 GB on a pinned thread count, with no marker at the end and no swap
file. The first attempt (the rail cuts at a 1.08 um pitch and fill after
routing, ``runs/r15_route_diagnosis.rst``) routed r17 on 14 threads with 0
markers at a router peak of 31.4 GB, in 2 h 51 min
(``runs/r17_route_and_repair.rst``). It missed the time by 51 minutes.
Iterations 1 and 2 took 1 h 38 min of that, since they reroute every worker
that holds a first-pass marker.

r16 read where the markers lie after iteration 1 (``runs/r16_first_run.rst``,
section 4):

* 529 of the 3,637 markers involve VDD or VSS, at the M3 and M4 pads of the
  grid's 21,319 via stacks from the M2 rails up to the M5 straps.
* Markers per 5 um bin rise from 0.3 in the sparsest fifth of the bins to
  5.1 in the densest fifth, by signal pins.

2 Attempt two: half the via stacks
==================================

With ``PDN_M5_PITCH = 10.8`` instead of 5.4, half as many M5 straps cross the
rails, so the M2-to-M5 stacks and their M3 and M4 pads are halved. A trial
build of r16's synthesis and floorplan with this setting reached
``7_1_routes.odb`` in a folder of its own, on one thread
(``runs/r17_route_and_repair.rst``, section 6). The power grid check found
every shape on VDD and VSS connected. The repair's estimates at global
routing were setup +37.8 ps and hold +10.1 ps in func, against r16's +39.1
and +10.6.

Its route probe (pin access, the first pass and iteration 1, on 14 threads,
``make route-probe``) has not run yet, since the release run's detailed
routing held 14 of the 15 cores and 31 GB.

3 Attempt three: padding of pin-dense cells
===========================================

3.1 Where the pins are dense
----------------------------

The cells of r17's routing input (``7_1_routes.odb``), counted in 5 um bins
by their connected signal pins, gave the figures below. The densest fifth
holds no more cell area than the middle fifths. It holds cells with more pins
per um2.

.. list-table::
   :header-rows: 1

   * - Fifth of the bins, by pins
     - Pins a bin
     - Cell area a bin
     - Pins per um2 of cell
   * - 1 (sparsest)
     - 60
     - 3.4 um2 (13%)
     - 17.7
   * - 2
     - 251
     - 15.3 um2 (61%)
     - 16.4
   * - 3
     - 308
     - 17.4 um2 (69%)
     - 17.7
   * - 4
     - 350
     - 15.9 um2 (64%)
     - 22.0
   * - 5 (densest)
     - 399
     - 15.3 um2 (61%)
     - 26.1

In the densest fifth, the scan flops (SDFHx1, 11 pins per um2) give 12.9% of
the pins. The rest come from small gates at 34 to 49 pins per um2: AO21x1
(9.8%), NOR2x1 (8.4%), INVx1 (8.1%), AO22x1 (6.9%), NAND2x1 (5.5%) and others.
Over the die, cells at 30 pins per um2 or more are 55.9% of the cells, 31.1%
of the cell area and 59.8% of the signal pins.

In r16's legalized placement (``5_place.odb``), 35.8% of the cells at 30 pins
per um2 or more abut the next cell on their right, and 13,561 of those
neighbours are pin-dense cells too. The markers after iteration 1 were mostly
M2 line-end rules (EolKeepOut 897, SpacingEndOfLine 168) and M2 and M3
recheck, short and spacing markers, where two cells' pin shapes meet.

3.2 Setting
-----------

``PLACE_PAD_PIN_DENSITY`` (``flow/settings.mk``, empty by default) gives
every master at or above that many signal pins per um2 ``PLACE_PAD_SITES``
of padding on its right. ``flow/load.tcl`` sets it in every session, so every
legalization (placement, clock tree, repair and the ECOs) keeps the gap. The
fixed spare clusters stay unpadded.

The global placer ignores per-master padding. ``5_1_global.odb`` of a trial
at 30 pins per um2 was the same as r16's, bin for bin, so the setting acts at
legalization only. With 1 site at 30 pins per um2:

* 309 masters are padded.
* In the first trial, ``check_placement`` failed on 417 packed spare cells
  (DPL-0011). With the spares at zero padding (507fd0a), placement passed.
* The share of pin-dense cells whose right neighbour abuts fell from 35.8% to
  0.9%. Legalized wire length rose from 495,840 to 497,627 um (0.4%).

A trial build of this attempt runs in its own folder on one thread:

    make groute BUILD_DIR=/var/cache/dubline_hao/a3/dubline_hao PLACE_PAD_PIN_DENSITY=30 THREADS=1

4 Route probes on one host
==========================

The release run r20 (``runs/r20_release_12.rst``) routed r16's input, the
flow with neither attempt, on 14 threads on a faster host than r17's and
r18's, and its passes serve as the reference on that host. The trial builds
of both attempts were made again there from 507fd0a's flow (9c9ecde's
checkout), each in a clone and build folder of its own, with ``THREADS=7``:

    make groute BUILD_DIR=/var/cache/dubline_hao/a3/dubline_hao PLACE_PAD_PIN_DENSITY=30 THREADS=7
    make groute BUILD_DIR=/var/cache/dubline_hao/a2/dubline_hao PDN_M5_PITCH=10.8 THREADS=7

Each route probe ran alone on the host, after the release run had ended:

    make route-probe BUILD_DIR=... THREADS=14 PROBE_FILL=0 PROBE_END_ITER=1 PROBE_OUT=...

4.1 Attempt three
-----------------

The trial build of attempt three passed every stage to global routing, with
no overflow, setup +39.6 ps and hold +4.1 ps (estimates after
``groute_shift``). Its probe (01:40 to 02:25 UTC) gave, against r20's
detailed routing of the unpadded placement:

.. list-table::
   :header-rows: 1

   * - Step
     - Attempt three
     - r20
   * - Pin access
     - 2:00 (CPU 27:37)
     - 2:38 (CPU 36:31)
   * - First pass
     - 16:14, 26,741 markers
     - 19:24, 27,179 markers
   * - Iteration 1
     - 26:28, 3,559 markers
     - 29:47, 3,637 markers
   * - Router peak, sampled peak
     - 31,941 MB, 32,709,060 KiB (31.2 GiB)
     - 31,753 MB, 32,385,488 KiB (30.9 GiB)
   * - Router time through iteration 1
     - 42:43
     - about 51:50

Padding took 17% off the router's time through iteration 1 and 2% off the
markers after it. The markers by rule after iteration 1 barely moved: M2
end-of-line keep-out 867 against 897, M2 end-of-line spacing 159 against
168, M3 spacing 359 against 399, while the M2 and M3 recheck markers rose
from 494 and 293 to 565 and 358. Markers on VDD or VSS fell from 529 to 485.
So the gap beside pin-dense cells is not what makes most of the first pass's
markers; the time saved comes mostly from fewer access patterns (pin access
CPU 27:37 against 36:31) and a cheaper first pass. On this host r20 met the
2-hour goal without the padding, so the setting stays off.

4.2 Attempt two
---------------

The trial build of attempt two passed every stage to global routing, with no
overflow, setup +57.0 ps and hold +5.1 ps (estimates after ``groute_shift``).
Its ``cts_repair`` stage was paused for 2 h 27 min while r20 ran, so that
stage's time in its log (9,095 s) is no measure. The grid then holds 11,433
M2-to-M3 and M3-to-M4 via stacks and 16,699 M4-to-M5 vias, against 21,319 and
26,585. Time was left for the first pass only (``PROBE_END_ITER=0``, 02:57 to
03:18 UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Attempt two
     - r20
   * - Pin access
     - 2:41
     - 2:38
   * - First pass
     - 17:35, 24,572 markers (838 on VDD or VSS)
     - 19:24, 27,179 markers
   * - Peak through the first pass
     - router 26,570 MB, sampled 27,131,296 KiB (25.9 GiB)
     - router 27,125 MB

Halving the via stacks took 9.6% off the first pass's markers and 9% off its
time. The router writes no report of the first pass alone (``-drc_report_iter_step``
starts at iteration 1), so r20's first-pass markers cannot be split by net
for comparison. Iteration 1 and the rest were not run, and the static IR
drop of this grid has not been judged by the sign-off ir check.

5 Not done
==========

* Neither attempt was routed to the end, so neither has a final marker
  count or a whole routing time. Attempt two has the first pass only.
* The IR drop of attempt two is judged only by the sign-off ir check, which
  has not run on it.
* r20 met the routing goal on its host without either setting, so both stay
  off. On the slower hosts of r17 and r18 the same input missed the time
  half; the probes suggest that either setting would take 10 to 17% off the
  router's time there, which alone would not reach 2 hours on r18's host.
