.. =============================================================
.. r10_release.rst
.. The release run: routing, ECO, GDS, views and sign-off
.. =============================================================

=====================================
r10: The Release Run of dubline_hao
=====================================

Run r10 completes the fresh clone of r09 (``runs/r09_release_attempt.rst``).
Its stages up to global routing are those of r09: ``make signoff THREADS=8`` on
a fresh clone of commit 3af905f, with ``build/`` a link to a new, empty folder
under ``/var/cache``. That command was stopped in detailed routing. r10 then
ran, in the same clone and build folder:

1. Detailed routing, with the stage's own command (``flow/droute.tcl`` on
   ``7_1_routes.odb``) on 14 threads, started by hand, since the committed
   ``ROUTE_THREADS`` of 10 would not have ended within the session on this host.
2. ``git pull`` of the later commits (b6c084e to dc51ec0: the shift guard and
   fixes of the threshold ECO, ``SIGNOFF_FLAGS`` for make signoff, the GDS
   check's note on short wire ends, and the empty pending list). With those
   commits, the content stamps of every stage from synthesis to detailed
   routing were computed again and found unchanged; only ``eco`` and
   ``finish`` changed, so make reran nothing before them.
3. ``make build/dubline_hao/final.odb`` (the ``eco`` and ``finish`` stages),
   ``make gds``, ``make views report REPORT_STAGE=final``, the own checks
   (``make check-layout scan-shift four-state``) and ``signoff run
   signoff/dubline_hao.toml --record``: the parts of ``make signoff``, started
   one by one so that the sign-off run and the views could run side by side.

The run therefore is not one unbroken ``make signoff``: it came from one clone
and one build folder, over three sessions (section 8 is the third) and
two thread counts of detailed routing, with every stage run by its own make rule or command. Figures below
come from the logs and reports of that build.

1 Detailed routing
==================

Filler went in first, as in r08. Pin access took 8.0 minutes, and the router
converged in seven passes::

    [INFO DRT-0199]   Number of violations = 28287.
    [INFO DRT-0199]   Number of violations = 3604.
    [INFO DRT-0199]   Number of violations = 2498.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 53:47:18, elapsed time = 04:39:56, memory = 37803.39 (MB), peak = 44271.64 (MB)

The first pass gave the same 28,287 markers as the first pass of r09 on 10
threads and of the 14-thread trial on a copy, so the router's result does not
follow its thread count on this database. The passes took 63.0, 94.5, 62.0,
36.4, 4.5, 2.2 and 17.3 minutes (r08 on 10 threads on a faster host: 35, 58,
42, 25, 6 and under 1). The wires came to 745,625 um and 1,028,166 vias, against
r08's 745,626 um and 1,027,748.

Memory, with a 16 GB swap file added as a guard before the start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Router's own peak
     - 44.3 GB
     - ``DRT-0267``
   * - Resident peak of the session
     - 45.3 GB (45,334,164 kB)
     - ``/usr/bin/time -v``, maximum resident set size
   * - Machine's memory in use, largest sample
     - 44.98 GB of 48.3 GB
     - ``free -m`` every 60 s
   * - Swap in use, largest sample
     - 0
     - ``free -m`` every 60 s

On 14 threads the peak is 2.9 GB above r08's 42.4 GB on 10 threads, and it
fitted the 48 GB machine without swap, with about 3 GB to spare.

``ROUTE_THREADS`` is now 14 (commit after this run). It changes the content
stamp of the global-routing stages, whose setting prefix it shares, so a
rebuild from that commit reruns them with the same result.

2 Threshold ECO
===============

The ``eco`` stage extracted 874,625 wires with the kit's rules and timed func
with ``scan_en`` free, then shift (``reports/eco_swap.rpt`` and
``eco_swap_shift.rpt``)::

    start: setup 23.7 ps at ss, hold 6.4 ps at ff, 0 slew violators at ss
    hold: 0 endpoints below 5 ps at ff, 0 swaps reverted
    end: 0 cells swapped to SLVT; setup 23.7 ps at ss, hold 6.4 ps at ff, 0 slew violators at ss
    start: 0 swapped cells; shift setup 71.9 ps at ss, hold 6.4 ps at ff
    end: 0 cells stay SLVT; shift setup 71.9 ps at ss, hold 6.4 ps at ff

No endpoint lay below the ECO's setup margin of 10 ps and no net over the
slew limit, so the stage swapped nothing, and ``final.odb`` is the routed
database with its nets renamed apart from instances (none needed it). Func
setup lost 13.8 ps from the global-route estimate (+37.5 ps) to extraction,
against r08's 37 ps, inside the 40 ps margin that global routing now keeps.
The stage took 184 s and its shift session 119 s.

The scripts of this stage changed between r09 and r10, from trials on r09's
globally routed database with placement estimates (commits b6c084e and
f35d14c): the shift session was added; cells are found through the timer's
own mapping, since 23,009 of 98,790 database names (most registers) carry
escaped brackets that ``get_full_name`` drops; cells are swapped by the
database; the extracted wires are read again after each round that swaps,
since a swap drops the timer's parasitics of the nets on the cell; and a path
search that fills its cap of 200,000 endpoints stops the session. In those
trials the shift session took back four planted swaps, two registers among
them, and hold stayed at +11.1 ps.

3 GDS
=====

The first ``make gds`` failed in the project's GDS check on 16 warnings of the
merge, new in this run::

    FAIL   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 51012,609588) (line=826149, cell=, file=final.def)

The DEF line is the wire ``NEW M2 ( 12753 152397 ) ( 13110 * ) ( 13113 * 0 )``
of ``u_line_rx.port_data[21]``, whose last segment is 3 nm long. The note was
first taken as harmless and allowed in the check (dc51ec0), and the second
``make gds`` passed. The sign-off run then failed LVS on the GDS so made::

    FAIL  lvs          6 of 7 items passed, 703 s
            fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 146.496 70.317 um, on M2 at 46.734 73.017 um, on M2 at 108.876 89.595 um, on M2 at 108.876 100.395 um, on M2 at 128.814 126.243 um and 9 more

Each place lies at the end of one of the joined wires, for example
``( 146151 70317 ) VIA12 ( 146490 * ) ( 146493 * 0 )``: the database gives the
segment to x = 146490 its own extension of half the width, to 146499, while
KLayout joins the wire into one path that ends at 146493 with no extension, so
6 nm of M2 is missing from the GDS. The allowance was taken back (c1b168b), and
the merge now reads a copy of the DEF (``flow/def_stream.py``) in which every
segment shorter than its layer's width is a statement of its own, so that
KLayout draws each segment as the database does. On r10's DEF the script split
2,526 wires in 1,946 nets, and the merge then gave no joining note.

4 Sign-off runs
===============

A timing pre-check (``signoff run --only slack,electrical,clocks``) on
``final.odb``, run with r08's pending list before that list was emptied,
failed slack and electrical only on those two rows, each with "nothing fails
under the pending row": func setup at SS and signal slew at SS were met.

The first whole run (``signoff run signoff/dubline_hao.toml -j 12 --record``,
``build/signoff/full``) judged the GDS streamed from ``final.def``. It was
stopped by hand at 2,307 s, after these results and before the faults, goals
and record checks, since the GDS had to be streamed again::

    FAIL  lvs          6 of 7 items passed, 703 s
    PASS  electrical   13 of 13 items passed, 944 s
    PASS  slack        42 of 42 items passed, 955 s
    FAIL  drc          2 of 8 items passed, 1592 s
            fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: ...
            fail rule/M2.S.6: 194 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
            fail rule/M3.S.6: 1299 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
            fail rule/V1.M2.EN.2: 26458 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
            fail rule/V1.S.3: 11 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...; stock blocks have none
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 55614 markers lie in 18 rules that stock blocks break too, and are not judged

Every other check that reported passed: placement, size, structure, design,
grid, bench, equiv, coverage, crossings, rtl, parasitics, corners, gatesim,
power, macros, mutants and ir. ``signoff run --only lvs`` on the GDS streamed
from the DEF copy of section 3 (``-D build=`` a scratch folder holding it)
passed.

The five rules were read at single markers in the GDS:

- V1.M2.EN.2 at (113.30, 66.47) um: a V1 cut under a stacked VIA12 and VIA23
  with no M2 wire, so that its M2 is only the kit's via pads, which reach
  5 nm beyond the cut on the two sides along M2 and 0 on the others. The
  deck's rule takes the M2 within 5 nm of the cut and opens it by 2.5 nm, which
  removes an end cap of exactly 5 nm. The routed DEF holds 92,898 such direct
  stacks (``VIA12 VIA23`` or ``VIA23 VIA12`` without a point between them).
- V1.S.3 counts the same cuts as without an end cap and then asks 30 nm between
  their corners.
- M3.S.6 at (107.41, 64.93) um: a via pad and a wire end on neighbouring M3
  tracks, 18 nm apart across and 8 nm along, 19.7 nm corner to corner against
  20; M2.S.6 at (106.77, 62.00) um is the same between two via pads on M2. The
  technology LEF gives the router no corner spacing on M2 and M3.
- M4.S.2 (2 markers at 54.71, 216.73 um) was not read.

r08's sign-off run judged no rule beyond the stock ones, under an earlier
version of the sign-off command; r08's GDS was not kept, so whether it had the
same shapes was not checked. The same router and vias suggest that it had.
Each fix needs a new detailed route: a VIA12 and VIA23 of the router whose M2
pad reaches past 5 nm, or M2 patches at such stacks, and the corner spacing in
a run-time copy of the technology LEF. The five rules stand in
``signoff/pending`` with these causes.

5 Second whole sign-off run, and the cause
==========================================

The second whole run (``signoff run signoff/dubline_hao.toml -j 14 --record``,
``build/signoff/full2``) judged the GDS of the DEF copy, with the five rules in
``signoff/pending``. LVS and the GDS's wires passed, drc was OPEN on the five
rows alone, and every check of timing, function, logic, power and IR passed
(slack 42 of 42 items, electrical 13 of 13, clocks 16 of 16, sdc 22 of 22,
constrained 19 of 19, exceptions 3 of 3, gatesim 24 of 24, power 5 of 5, ir
2 of 2, goals 10 of 10). Its routing check failed::

    FAIL  routing      5 of 22 items passed, 2749 s
            fail rules/Corner_Spacing/M2: 658 in .../routing/violations.txt: ...
            fail rules/Corner_Spacing/M3: 5119 in .../routing/violations.txt: ...
            fail rules/Corner_Spacing/M4: 2555 in .../routing/violations.txt: ...
            fail rules/Corner_Spacing/M5: 153 ...
            fail rules/Corner_Spacing/M6: 10 ...
            fail rules/Corner_Spacing/M7: 1 ...
            fail rules/Lef58EolKeepOut/M3: 18 ...
            fail rules/Lef58EolKeepOut/M4: 6 ...
            fail rules/Lef58SpacingEndOfLine/M3: 6 ...
            fail rules/Lef58SpacingEndOfLine/M4: 2 ...
            fail rules/Metal_Spacing/M3: 6 ...
            fail rules/Metal_Spacing/M4: 1 ...
            and 5 more in report.json
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The note gives the cause, and a count of the wires' RECT entries in each
database (``odb::dbWireDecoder``) confirms it: ``7_2_route.odb`` holds 175,338
patches in 65,147 nets, ``final.odb`` none. The ``eco`` stage, new in this
flow, extracted the routed wires in its own session and then wrote
``7_3_eco.odb``, so every patch the router had drawn (the M2 end caps at
stacked vias among them) was gone from the final database, its DEF and its
GDS. r08's ``finish`` read the routed database itself, which is why r08 showed
none of these misses. The five DRC rules of section 4 are the same loss seen
in the GDS; the reading there of the via pads was right about the shapes but
not about their cause.

The fix (e23761f): ``flow/eco_extract.tcl`` extracts in a session of its own
that writes only the SPEF, and the ECO sessions read it, so ``7_3_eco.odb``
keeps every patch. ``flow/eco.tcl`` of ``make eco-route`` still writes its
database after an extraction and has the same fault; it is not part of the
chain.

6 Own checks, views and figures
===============================

``make check-layout``, ``make scan-shift`` and ``make four-state`` passed on
``final.odb`` and ``final.v`` of r10 (before the fix of section 5, whose
database differs only in the patches):

.. list-table::
   :header-rows: 1

   * - Check
     - r10
   * - Floorplan and chains
     - pass; utilization 57.1%, 16 chains hold all 20,828 scan flops
   * - Clock trees, func, at SS
     - insertion 320.7, 312.8, 312.9 ps; skew 70.3, 13.9, 32.3 ps (clk_core,
       clk_lrx, clk_ltx)
   * - Clock trees, func, at FF
     - insertion 228.6, 209.2, 212.0 ps; skew 60.6, 11.6, 25.4 ps
   * - Test clock in shift
     - window 70.3 ps at SS and 60.6 ps at FF
   * - Hold buffers
     - 6,807 delay cells, 694.7 um2, 4.50% of standard-cell area
   * - Vt
     - 3.9% SLVT cells (3,594 of 92,793), 5.1% of cell area
   * - Scan shift
     - 16 of 16 chains shift, 1,620 cycles, Verilator
   * - Four-state
     - no control output unknown after reset, Icarus

The views (``make -j4 views report REPORT_STAGE=final THREADS=2``) each passed
their check; ``doc/handoff.rst`` gives their figures. The layout picture is
``r10_routed.png`` and the hold-buffer report excerpt ``r10_hold_buffers.rst``.

The sign-off figures of the whole run ``full2``, recorded in ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Func setup WNS at SS
     - -12.7 ps
     - +23.7 ps
   * - Hold WNS at FF (func and shift)
     - +6.5 ps
     - +6.4 ps
   * - Shift setup WNS at SS
     - +97.4 ps
     - +71.9 ps
   * - Power on the workload (estimate)
     - 93.5 mW
     - 93.5 mW
   * - Static IR drop, VDD (estimate)
     - 1.66%
     - 1.66% (11.6 mV)
   * - Cell area
     - 15,398.1 um2
     - 15,452.0 um2
   * - Wire length
     - 745,627 um
     - 745,625 um

The flow's own timing of the ECO stage and the sign-off run agree on the same
database: func setup +23.7 ps at SS and hold +6.4 ps at FF in both, shift
setup +71.9 ps in both.

Stage times of the whole build on this host (``logs/runtime.txt``, in s):
synth 305, floorplan 33, pdn 135, scan 23, global_place 321, place 424, cts
772, stitch 28, cts_repair 642, shift_repair 133, groute 1,839, groute_shift
1,223, detailed routing 17,395 (its own command; 16,796 in the router), eco_swap 184,
eco_swap_shift 119, finish 16, def 16, merge 16 to 22, gds_check 465 to 535,
views about 780 side by side, whole sign-off runs 2,985 s (``full2``, -j 14).

7 The rebuilt final database
============================

With e23761f and 6a5c399 pulled into the same clone, ``make
build/dubline_hao/final.odb`` and ``make gds`` (with ``ROUTE_THREADS=10`` on the
command line, the value the stamps of this build were made with, so that
nothing before the ECO ran again) rebuilt the ECO, finish and GDS stages from
the same routed database. The ECO again read func setup +23.7 ps at SS, hold
+6.4 ps at FF and no slew miss, and swapped nothing; the extraction session
took 71 s. The DEF now holds the router's 175,338 patches, ``flow/def_stream.py``
split no wire in it, and the merge gave no joining note.

Checks of the sign-off command on the rebuilt database, each with ``--only``
(so the runs are no sign-off)::

    PASS  routing      6 of 6 items passed, 1130 s
    PASS  lvs          7 of 7 items passed, 258 s
    FAIL  drc          3 of 8 items passed, 978 s
            fail pending/rule/V1.M2.EN.2: nothing fails under the pending row dubline_hao:drc:rule/V1.M2.EN.2: remove the row
            fail pending/rule/V1.S.3: nothing fails under the pending row ...
            fail pending/rule/M2.S.6: nothing fails under the pending row ...
            fail pending/rule/M3.S.6: nothing fails under the pending row ...
            fail pending/rule/M4.S.2: nothing fails under the pending row ...
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 55935 markers lie in 16 rules that stock blocks break too, and are not judged

The drc check failed only on the five pending rows, each with nothing left
under it: the GDS of the rebuilt database breaks no rule beyond the stock
ones in the windows drawn. The rows are removed from ``signoff/pending``,
which is empty again.

8 Whole sign-off runs of the rebuilt database
=============================================

With the later commits to 9ebbc9e pulled into the same clone (documents, run
records and the emptied pending list; no stage's content stamp changed),
``make views`` (``ROUTE_THREADS=10 THREADS=4``) wrote the hand-off views again
from the rebuilt ``final.odb``, each passing its check (hold-buffer report
193 s). Then, on the same host and build folder:

1. ``signoff run signoff/dubline_hao.toml -j 14 --record`` (``build/signoff/full3``,
   2,139 s from start to verdict)::

       PASS  routing      6 of 6 items passed, 1338 s
       PASS  drc          3 of 3 items passed, 1064 s
               note: the deck ran on 85 of the die's 425 windows; --seed draws others
               note: 55935 markers lie in 16 rules that stock blocks break too, and are not judged
       PASS  lvs          7 of 7 items passed, 464 s
       PASS  slack        42 of 42 items passed, 373 s
       PASS  electrical   13 of 13 items passed, 364 s
       PASS  clocks       16 of 16 items passed, 2024 s
       PASS  faults       3 of 3 items passed, 96 s
               note: 4 faults are planted only at a release
       N/A   record       17 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS dubline_hao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   Every check that ``full2`` ran passed again, and routing and drc, which
   failed there on the database without patches, passed. The 17 recorded
   figures equal those of ``full2`` (``runs/signoff.csv`` unchanged).

2. The own checks (``make check-layout scan-shift four-state ROUTE_THREADS=10
   THREADS=3``) on the rebuilt ``final.odb`` and ``final.v``, beside the run
   below: all pass, with the figures of section 6 unchanged (insertion 320.7,
   312.8, 312.9 ps and skew 70.3, 13.9, 32.3 ps at SS; test clock window 70.3 ps
   at SS and 60.6 ps at FF; hold buffers 4.50%; SLVT 3.9% of cells; 16 of 16
   chains shift; no control output unknown after reset).

3. ``signoff run signoff/dubline_hao.toml -j 12 --release``
   (``build/signoff/release``, 3,049 s from start to verdict), with every
   check of ``full3`` again and the four faults planted only at a release::

       PASS  routing      6 of 6 items passed, 1819 s
       PASS  drc          3 of 3 items passed, 1466 s
       PASS  lvs          7 of 7 items passed, 627 s
       PASS  faults       7 of 7 items passed, 677 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS dubline_hao: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   Each of the seven own checks failed on its planted fault (floorplan,
   SLVT share, four-state, scan chain, clock tree, hold-buffer area, and the
   hold-buffer report's unloaded cells), and every recorded figure equalled
   the record of ``full3``. A first call with ``--release --record`` together
   stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
   record; write it in a run of your own``) and was started again without
   ``--record``.

``make report REPORT_STAGE=final`` then drew the layout picture again from the
rebuilt database (``r10_routed.png``, which replaces the picture of the first
``final.odb``), and the hold-buffer excerpt (``r10_hold_buffers.rst``) is from
the report of the rebuilt database, whose lines equal the first one's.

The figures of ``full3`` (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
   * - Func setup WNS, SS / TT / FF
     - +23.7 / +182.5 / +230.9 ps
   * - Func hold WNS, SS / TT / FF
     - +30.6 / +21.7 / +6.4 ps
   * - Shift setup WNS, SS / TT / FF
     - +71.9 / +295.8 / +403.9 ps
   * - Shift hold WNS, SS / TT / FF
     - +22.3 / +21.7 / +6.4 ps
   * - Clock slew at TT
     - 45.9 ps (limit 60)
   * - Timed endpoints
     - 87,065
   * - Power on the workload, TT (estimate)
     - 93.5 mW, 65.9 mW of it in the macros
   * - Static IR drop (estimate)
     - VDD 1.66% (11.6 mV), VSS 1.32% (9.2 mV)
   * - Register-level proof
     - 20,924 registers, 615 outputs, 1,407 macro inputs
   * - Mutants, all / control
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.7% / 99.3%
   * - Synthesized cells, placed cells
     - 80,972; 92,793
   * - Cell area, utilization
     - 15,452.0 um2; 57.1%
   * - Wire length, vias
     - 745,625 um; 1,028,166

9 Open
======

- The release run is pieced together from make targets over three sessions
  and two thread counts of detailed routing, in one clone and build folder,
  not one unbroken ``make signoff``: stages to global routing from 3af905f,
  detailed routing by its own command, the ECO, finish and GDS from e23761f
  and 6a5c399, the views and the sign-off runs from 9ebbc9e. Between those
  commits no stage's content stamp before the ECO changed.
- ``make eco-route`` had the fault of section 5 in its functional session,
  ``flow/eco_func.tcl``, which extracted the wires and then wrote
  ``7_3_eco_func.odb``, the database its routing session ``flow/eco.tcl``
  starts from. Since b5d6039 the target runs ``flow/eco_extract.tcl`` first
  and both sessions read its SPEF. A trial of the target's sessions on a copy
  of r10's ``7_2_route.odb``, each started by hand with the flow's settings:

  - ``eco_extract`` and ``eco_func`` (THREADS=2): func setup +23.7 ps and
    hold +6.4 ps at the start; 11 hold buffers added for the ECO's margin (hold
    +10.1 ps); the written database holds 175,314 router patches in 65,136
    nets, against 175,338 in 65,147 in the routed database, so only the 11
    nets split by the new buffers lost theirs, and those are routed again.
  - ``eco`` (THREADS=14): shift hold -9.0 ps on the new, unrouted nets, one
    more hold buffer (+10.1 ps), 24 nets to route. Pin access took 5.8
    minutes. The router, with guides only for those nets, swept the whole die:
    its first pass ended with 1,050 markers (870 metal spacing on M2, 167 on
    M1, 10 shorts) and its second with 1,041, after 44.7 and 48.9 minutes, at a
    router peak of 45.7 GB and a resident peak of 46.8 GB with 2 GB of the
    machine left. It was stopped there, since it was not converging and
    memory was nearly spent; the markers were not read one by one, and no
    database was written.

  ``make eco-route`` therefore still does not finish on this block on a 48 GB
  machine, as in r07 (``r07_eco_trial.rst``); the chain's threshold ECO needs
  no routing and is not affected.
