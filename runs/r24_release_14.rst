.. =============================================================
.. r24_release_14.rst
.. The release run of release 1.4
.. =============================================================

=============================
r24: Release Run of 1.4
=============================

1 Command and Folder
====================

The release run is ``make signoff`` on a fresh clone, in an empty build
folder, on a new host of 15 cores and 47.2 GiB with no swap file. It builds
release 1.4 from its RTL to GDS and signs it off with its own checks and
views::

    git clone /work/main /work/rel24                         (commit acb9b9e)
    ln -s /var/cache/dubline_hao/rel24/build build           (empty folder)
    /usr/bin/time -v make signoff THREADS=8 SIGNOFF_FLAGS=--record

The clone lies beside the main checkout, so the lock check reads the locked
files. The run started at 21:16 UTC on 2026-12-24. A loop sampled the memory
in use and the largest resident size every 30 s. The CI target (``make ci
THREADS=6``, 9 min) ran beside the stages from synthesis to placement, and
nothing else ran during detailed routing.

Two boundaries lie in the run, both after the clone was made:

* At 21:57, during ``groute_shift``, the clone was fast-forwarded to 878d3c5,
  which adds records, documents and the fault ``floorplan_planned_over`` to
  the sign-off configuration. No stage's stamp reads any of these files.
* At 00:17 the first ``make`` stopped in the ``eco`` stage (section 3). The fix
  (ea2af7d) was pulled into the clone and the same command started again at
  00:18. The stamps kept every stage up to ``eco_hold_shift``'s inputs, so it
  went on from ``eco_func``.

2 Stage Times
=============

The times come from the build's ``logs/runtime.txt``, in seconds, beside
r23's for release 1.2's layout on the previous host.

==========================  ============  ============
Stage                       r24           r23
==========================  ============  ============
synth                       174           184
floorplan, pdn, scan        17, 22, 11    13, 18, 12
global_place, spares        100, 13       106, 11
place                       193           206
cts, stitch                 362, 14       361, 20
cts_repair, shift_repair    320, 79       323, 75
groute, groute_shift        1011, 530     1016, 552
droute                      7060          5871
eco_extract, eco_swap       49, 103       41, 86
eco_swap_shift              93            72
eco_func, eco_hold          159, 85, 72   103, 58, 50
eco, finish                 538, 19       373, 10
def, merge, gds_check       13, 16, 271   9, 11, 207
==========================  ============  ============

The ``eco_func`` and ``eco_hold`` figures of r24 are those of the second
start. Global routing ended with no overflow (0 of 4,537,484 resources) and,
after its repair, an estimated setup slack of +37.4 ps and hold of +9.9 ps.

Detailed routing took 1 h 53 min 04 s of router time, with a router peak of
31,134 MB, and ended with 0 markers. The largest sampled resident size was
31,871,656 KiB (30.4 GiB) at 23:03 UTC, in iteration 1. Its markers by pass,
beside r23's of release 1.2's layout:

==========================  ========  ========
Pass                        r24       r23
==========================  ========  ========
First pass                  29,139    27,179
Iteration 1                 3,714     3,637
Iteration 2                 2,469     2,179
Iteration 3                 80        --
Iterations 4, 5 and 6       13, 12, 12  --
Iteration 7 (stubborn)      0         0 at the end
==========================  ========  ========

The twelve markers that iterations 5 and 6 kept were three end-of-line
keep-outs on M2, three shorts of a signal wire to VSS on M3, three spacing
errors to a rail on M3 and M4, and three rechecks. Iteration 7, the first of
the stubborn tiles, took 8 min and cleared them.

3 Repair ECO
============

The first ``eco`` stage stopped in the window routing's start check::

    eco: 0 instances changed
    eco: wires of 2 of 84 nets removed
    Error: eco.tcl, 67 window: 1 nets outside the change have no wires at the start: {u_packer.residue_select\[63\]}

The net joins the OR4x1 ``_109641_`` to the D pin of
``u_packer.residue_read[63]``. It had its wires in ``7_3_eco.odb`` and had
lost them in ``7_3_eco_func.odb``, while both cells kept their masters and
places. The func repair had resized the OR4x1 and set it back to its own
master, which leaves the cell unmarked but drops its nets' wires. The ``eco``
stage now routes every signal net of two or more pins that has no wires with
the change. In the second start it found that one net::

    eco: 85 nets to route, 1 of them unmarked nets without wires
    window_route: 85 nets in 6 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 94864

The repair itself was small. The func session found hold at -2.8 ps and no
pin over the slew limit, inserted 16 hold buffers and changed 40 instances in
all. The func hold session changed nothing, and the shift session met -10.5
ps with 2 hold buffers. Every session ended at +10.1 ps of hold at FF, and the
func session read +26.5 ps of setup at SS, with both corners loaded.

4 Sign-off Run
==============

The second ``make`` ran 1 h 02 min 58 s and ended with exit 0 at 01:21 UTC.
The first ran 2 h 56 min 30 s, and its largest resident size was 31,880,980
KiB (the router). The sign-off run, ``signoff run signoff/dubline_hao.toml -j 5
--record``, ended::

    PASS  slack        42 of 42 items passed, 406 s
    PASS  routing      6 of 6 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 2308 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 78 s
    N/A   record       17 figures were written to runs/signoff.csv
    SIGNOFF PASS dubline_hao: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures are given below beside release 1.2's of r20.

==============================  ======================  ======================
Figure                          r24 (1.4)               r20 (1.2)
==============================  ======================  ======================
Setup at SS, func               +26.5 ps                +46.8 ps
Hold at FF, func                +9.6 ps (output port)   +10.1 ps
Setup at SS, shift              +107.9 ps               +81.8 ps
Hold at FF, shift               +10.1 ps                +10.1 ps
Synthesized cells               81,816                  81,166
Placed cells, cell area         94,400, 15,592.6 um2    92,755, 15,431.9 um2
Utilization                     57.485% (at most 57.5)  57.06%
Wire length, vias               744,439 um, 1,037,638   737,316 um, 1,021,167
Static IR drop VDD, VSS         1.82%, 1.52%            1.82%, --
Power on the workload           93.95 mW                93.59 mW
Equivalence                     615 outputs, 20,979     615 outputs, 20,903
                                registers, 1,407 macro  registers, 1,407 macro
                                inputs                  inputs
==============================  ======================  ======================

The worst setup path at SS runs from
``u_egress_control.u_reassembly.accepting[2]`` to
``u_egress_control.u_playout.upper_mask[16]``, and the worst hold at FF is the
output port ``fab_tx_cell[251]``. Gate simulation passed all 12 runs on the
synthesized and final netlists from random and all-ones starts, which take
the rate tables' power-up case that the RTL runs cannot (``runs/repair_bench.rst``,
section 5). The utilization is 0.015 points below the limit's top, because the
outline is locked and the repair's flops are paid for in utilization.

The record written by this run is committed as ``runs/signoff.csv``.

The release bars were then applied in a run of their own in the clone, with
the record that this run had written, from 01:23 to 02:02 UTC::

    cd /work/rel24 && signoff run signoff/dubline_hao.toml -j 12 --release --out build/signoff/release
    PASS  faults       10 of 10 items passed, 637 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dubline_hao: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The six release-only faults were caught with the four others.

5 Own Checks and Views
======================

The views were written and checked, and the own checks passed (``OWN CHECKS
PASS``): floorplan, clock trees in both modes with the test clock's window,
hold buffers, Vt, spares, scan shift, four-state and the six hand-off SDCs.

===============================  ======================================
Figure                           r24
===============================  ======================================
Planned, measured utilization    56.59%, 57.5% (band 55.5 to 57.5 and
                                 54.5 to 57.5)
clk_core insertion, skew at SS   321.4 ps, 69.1 ps
clk_lrx, clk_ltx skew at SS      29.3 ps, 30.5 ps
Test clock window at SS, FF      69.1 ps, 61.7 ps
Hold buffers                     4.46%, 695.4 um2 in 6,814 delay cells,
                                 24 idle spare delay cells set apart
SLVT share                       4.3% of cells, 5.4% of cell area
Spares                           744 in 69 clusters, 63.03 um2, all idle
Spare clock offsets at FF        within +1.5 ps of the leaf mean
Spare chain links at FF          +15.8 ps or more over 48 links
Largest distance to a cluster    26.4 um (tiles), 22.8 um (strip), 21.3
                                 and 19.2 um (channels)
Scan shift                       16 of 16 chains, 20,934 scan flops
===============================  ======================================

With the band of 1.2's check, 56 plus or minus 0.5, the planned figure would
have failed. The check now holds the planned figure of a frozen outline to
the measured band's top (Block Specification, section 10.7). It was seen to
fail on the planned cell area raised by 5% in a copy of the placed database
(``FAIL  planned utilization  58.47% in 55.5% to 57.5%``), now the fault
``floorplan_planned_over``, which the sign-off run caught.

6 The Flow's Report and Picture
===============================

After the run, ``flow/report.tcl`` (``make tcl TCL=flow/report.tcl
REPORT_STAGE=final``, one thread) read the final database in a scratch folder
that links to it and drew ``runs/r24_release_14.png`` (scaled to 40% by
``convert``). With SS and FF loaded in one session and its own extraction, it
gave::

    mode func
    group        corner check    WNS (ps)     TNS (ps)    failing  endpoints
    clk_core     ss     setup        26.5          0.0          0      38938
    clk_core     ss     hold         23.0          0.0          0      38938
    clk_lrx      ss     setup       823.2          0.0          0       2734
    clk_ltx      ss     setup       746.9          0.0          0       2018
    clk_core     ff     setup       238.4          0.0          0      38938
    clk_core     ff     hold         10.1          0.0          0      38938
    clk_lrx      ff     hold         12.9          0.0          0       2734
    clk_ltx      ff     hold         11.1          0.0          0       2018
    placed cells                  94400
    cell area                   15592.6 um2
    hold buffer area                4.5 %

.. image:: r24_release_14.png
