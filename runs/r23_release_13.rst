.. =============================================================
.. r23_release_13.rst
.. The release run of releases 1.2 and 1.3
.. =============================================================

=================================
r23: Release Run of 1.2 and 1.3
=================================

1 Command and Folder
====================

The release run is one ``make signoff`` on a fresh clone of 8c8d233, in an
empty build folder, on the 15-core host of r20 (48,330 MiB, no swap file). It
rebuilds release 1.2 from RTL, synthesizes the patched RTL, applies ECO 2 to
1.2's final database, and signs off both releases with the release bars,
their own checks and their views::

    git clone /work/main /work/rel23                        (commit 8c8d233)
    ln -s /var/cache/dubline_hao/rel23/build build          (empty folder)
    /usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"

The clone lies beside the main checkout, so the lock check reads the locked
files. The run started at 05:47:10 UTC on 2026-12-24 and ran in one session.
A loop sampled the memory in use and the largest resident size every 30 s.
No stamp, date, setting or file of the clone was changed during the run.

Until 06:33 the whole sign-off run of r22 (4 jobs), and until 06:39 two
``make paths`` runs on r22's and r20's databases, shared the host with the
stages up to global routing. During detailed routing four fault trials on copies of r22's
database (two threads, 06:41 to 06:58) were the only other job.

2 Stage Times
=============

The times come from the build's ``logs/runtime.txt``, in seconds, beside
r20's on the same host.

==========================  =======  =======
Stage                       r23      r20
==========================  =======  =======
synth                       184      193
floorplan, pdn, scan        13, 18, 12   15, 19, 9
global_place, spares        106, 11  97, 13
place                       206      199
cts, stitch                 361, 20  369, 13
cts_repair, shift_repair    323, 75  287, 66
groute, groute_shift        1016, 552  930, 456
droute                      5871     5868
eco_extract, eco_swap       41, 86   47, 95
eco_swap_shift, eco_func    72, 103  82, 109
eco_hold_func, shift        58, 50   59, 58
eco, finish                 373, 10  413, 10
def, merge, gds_check       9, 11, 207  9, 11, 220
eco2 synth (patched RTL)    128      --
eco2_change, route, finish  95, 163, 10  --
eco2 def, merge, gds_check  10, 11, 212  --
==========================  =======  =======

Detailed routing gave r20's markers pass for pass (27,179 after the first
pass, 3,637 and 2,179 after iterations 1 and 2, 0 at the end) in 1 h 33 min
24 s of router time, with a router peak of 31,207 MB. The largest sampled
resident size was 31,901,224 KiB (30.4 GiB) at 07:28 UTC, in iteration 1.
The repair ECO routed 234 nets in 6 windows with 0 markers, as in r20.

3 ECO 2
=======

The change on the rebuilt database used the same 42 spares for the same
roles and changed the same 81 nets as r22 (``spares_used.tsv`` and
``nets_changed.txt`` equal byte for byte), with the begin condition gated for
engine 0 and the D pin for engines 1 to 3, and its simulation of every
changed D pin found the specified function. The window routing of its 76 nets
ended with 0 markers, no pin unreached and no other net's wiring changed::

    window_route: 76 nets in 1 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 93298
    window_route: 157 s, peak 5.15 GB in this session, 3.91 GB in a window session

4 Sign-off Runs
===============

``make signoff`` ran 3 h 40 min 05 s and ended with exit 2 at 09:27:15 UTC.
Its largest resident size was 31,955,992 KiB (the router). The two sign-off
runs started side by side at 08:48:

* Release 1.2, ``signoff run signoff/dubline_hao.toml -j 5 --release``:
  **SIGNOFF PASS**, 30 passed (frozen, antenna, rebuilt and levels not
  applicable), with lock, record (19 of 19 figures within 2% of r20's) and
  faults 9 of 9, the 6 release-only ones among them.
* Release 1.3, ``signoff run signoff/dubline_hao_eco2.toml -j 5 --record
  --release``: the command refused the pair of flags at once, ``SIGNOFF
  ERROR: CI and releases compare figures with the record; write it in a run
  of your own``, and ran no check. ``make signoff`` reported
  ``SIGNOFF TARGET FAIL: signoff-1.3``.

The flags were the Makefile comment's, written before the two were ever
given together; the comment now names ``SIGNOFF_FLAGS=--release`` with the
record committed from a run of its own. The release bars were then applied
to release 1.3's final database of this run in a recorded run of its own,
from the main checkout at 7677230's configuration (the sign-off
configuration is unchanged since 8c8d233) with the record that r22's whole
run wrote on the same drawing (e799ba3). The patched sources it reads
(``build/eco2/src`` of main) equal the run's byte for byte::

    signoff run signoff/dubline_hao_eco2.toml -j 8 --release \
      -D build=/var/cache/dubline_hao/rel23/build/eco2 \
      -D base=/var/cache/dubline_hao/rel23/build/dubline_hao

That first run from main ended SIGNOFF FAIL with 30 passed and faults 5 of
7: with the build folder given as a path outside the project, the command
did not copy it, so every fault was planted in the run's own ``final.odb``
and ``final.v`` (written again at 09:32) and the two hold-buffer faults met
a database that others had changed. The 30 other checks had read the
database before the faults ran. The final database and netlist were then
written again from the untouched ``8_2_route.odb`` (``make eco2-finish``,
13 s), and the netlist came out equal byte for byte to r22's. The
configuration now says that the build folder must lie in the project.

The release bars were applied again from the clone itself, with main's
committed ``runs/signoff.csv`` (r22's record of the same drawing) copied
into it, the only file of the clone changed after the run::

    cd /work/rel23 && signoff run signoff/dubline_hao_eco2.toml -j 12 --release --out build/eco2/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  slack        42 of 42 items passed, 271 s
    PASS  frozen       12 of 12 items passed, 379 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       7 of 7 items passed, 287 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dubline_hao_eco2: 31 passed; not applicable: antenna, rebuilt, levels

It ran from 09:41 to about 10:10 UTC and left the database untouched. Its
figures equal r22's: func setup +46.3 ps at SS, hold +9.3 ps at FF, shift
setup +80.6 ps, 0 cells added, removed, resized or moved, 81 nets rerouted.

5 Own Checks and Views
======================

The views of both releases were written and checked, and both own-check
targets passed on the run's final databases (``OWN CHECKS PASS``, ``ECO2 OWN
CHECKS PASS``): floorplan, clock trees in both modes with the test clock's
window, hold buffers, Vt, spares, scan shift, four-state and the six hand-off
SDCs of each.

===============================  ===================  ===================
Figure                           1.2                  1.3
===============================  ===================  ===================
clk_core insertion, skew at SS   311.4 ps, 72.1 ps    312.8 ps, 73.3 ps
hold buffers                     4.12%, 635.2 um2     4.12%, 635.2 um2
SLVT share of cells              4.1%                 4.1%
spares                           744 idle             42 used, 702 idle
spare clock offsets at FF        -1.7 ps              -1.7 ps
spare chain links at FF          +14.5 ps or more     +15.5 ps or more
===============================  ===================  ===================

The spare check of 1.3 read the change's list and found each of the 42
listed spares used and every other spare idle.
