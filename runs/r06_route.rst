.. =============================================================
.. r06_route.rst
.. Routing, the first whole sign-off run and the timing ECO
.. =============================================================

========================================
r06: Routed Block and First Sign-Off Run
========================================

The repaired block of r05 was routed with ``make droute THREADS=10`` and
``make finish`` (flow of commit 1129deb, database ``final.odb``), streamed with
``make gds`` and judged by one whole ``signoff run signoff/dubline_hao.toml -j 9
--record`` (``build/signoff/full``).

.. image:: r06_routed.png

1 Routing
=========

Global routing met every layer without overflow::

    Total          5207474       1248059           23.97%             0 /  0 /  0

Repair on the global routes took setup from -29.9 to +9.2 ps and hold to +10.9
ps on estimated wires. Filler of all three threshold flavours went in before
detailed routing, which first failed because no SLVT filler was named
(``DPL-0050 No fillers found for SLVTN``). Detailed routing converged from
32,004 markers after the first pass to none::

    [INFO DRT-0199]   Number of violations = 32004.
    [INFO DRT-0199]   Number of violations = 4774.
    [INFO DRT-0199]   Number of violations = 3357.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:05:42, elapsed time = 02:17:14, memory = 36229.49 (MB), peak = 40790.00 (MB)

The stage took 8,609 s. The project's own timing report of ``final`` first read
setup +167.0 ps at SS, which was wrong: it extracted the wires in a session with
two corners and no process corner defined. ``flow/report.tcl`` now defines one,
writes the SPEF and reads it into each corner, and then reads what sign-off
reads::

    clk_core     ss     setup        -3.7         -9.2          3
    clk_core     ff     hold          7.7          0.0          0

2 Sign-off run
==============

The run ended ``SIGNOFF FAIL`` with 20 checks passed. Lock, design, bench
(12 runs), gatesim (24 items), coverage (99.7% of lines, 99.3% of branches),
mutants (96.7%, 90.0%), size, structure, equiv, crossings, placement, macros,
grid, routing (0 router violations), lvs, corners, parasitics, sdc, power (92.9
mW) and goals passed. The failures and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -3.7 ps in func at SS (3 endpoints); hold -75.5 ps in shift at FF
       (298 endpoints), output hold -60.4 ps in shift at FF (261 ports)
     - The flow's shift-mode repair held scan_en at 1, so OpenSTA passed no
       edge through the clock gates and left the gated registers, among them
       the line receive FIFO's read registers, untimed. The ltx outputs count
       from the test clock's mean arrival, which clk_core sets.
   * - electrical
     - slew 4.59 ns at SS on the reset synchronizers' tied pins, 295 pins over
     - Synthesis maps each constant to one tie cell (``hilomap -singleton``).
   * - clocks
     - clock-pin slew 73.9 ps at TT (60 allowed), 11 pins of a packer bank leaf
     - One gated leaf drives a long cluster.
   * - drc
     - M6.W.2 (134 markers) and V7.M7.EN.1 (26) in 85 of 425 windows
     - The power grid's via stacks between the M6 and M8 straps.
   * - ir
     - 9.45% on VDD, 7.45% on VSS, at the egress FIFO register files
     - The register files draw their current through the macro grid's M5
       straps alone.
   * - rtl
     - 5,046 of 19,140 registers and 32 outputs not proved equal to the RTL
     - Synthesis renamed and merged array registers, so 1,853 RTL registers
       have no partner. equiv to the synthesized netlist and gatesim pass.
   * - constrained, exceptions
     - scan ports without delays in func; two false paths on them match nothing
     - func.sdc false-pathed the scan ports instead of timing them.

func.sdc now times the scan ports in func against their chains' clocks, which
changes no optimization of the flow. Hold in func passes at every corner (+7.7
ps at FF), and setup in shift passes (+68.6 ps at SS).

3 Timing ECO
============

``flow/eco_func.tcl`` and ``flow/eco.tcl`` repair the routed database in two
sessions, one for each mode, and route the changes incrementally. The first
gave each tied pin its own tie cell (394 TIEHI, 106 TIELO) and took func setup
to +10.5 ps with eight resized cells::

    final |       0 |       8 |        0 |      0 |     0 |    +0.0% |   10.527 | ...

The second left scan_en and test_mode free in shift mode, so that the gated
registers were timed, and found 561 endpoints below the 10 ps margin, worst
-80.2 ps. It inserted 2,096 delay cells (+1.0% of cell area). Detailed routing
of the change then reported 1,456,095 markers at 30% of its first pass and was
stopped. The ECO is therefore not in ``final.odb``, and ``make finish`` takes the
routed database of section 1. The cause was not found; the router was given
guides only for the nets that the incremental global route took up.

4 Run with the pending list
===========================

A third whole run (``build/signoff/full3``, commit 713a454 for the
configuration, the same ``final.odb`` and GDS) followed the scan ports'
budgets in the configuration and ``signoff/pending``. Its lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        17 of 17 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 209 s
    OPEN  electrical   7 of 13 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 340 s
    OPEN  slack        35 of 42 items passed, 345 s
    PASS  corners      11 of 11 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  crossings    9 of 9 items passed, 496 s
    PASS  macros       15 of 15 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  power        5 of 5 items passed, 652 s
    OPEN  ir           0 of 2 items passed, 821 s
    OPEN  drc          3 of 5 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  routing      6 of 6 items passed, 1183 s
    OPEN  rtl          3 of 6 items passed, 1194 s
    PASS  exceptions   3 of 3 items passed, 1517 s
    OPEN  clocks       14 of 16 items passed, 1517 s
    PASS  constrained  19 of 19 items passed, 1518 s
    PASS  sdc          22 of 22 items passed, 1518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dubline_hao (not signed off): 22 passed; open: rtl, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Next run
==========

Each failure above needs a change before routing, so the next full run should
carry them together: a tie cell for each load in the floorplan stage, the
shift-mode hold repair with the clock gates' enable free, a power grid with
vias between M6 and M8 on the kit's cut pitch and M6 and M7 straps over the
register files, synthesis that keeps register names, and a smaller cluster on
the gated leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (placed, estimated)
     - r06 (routed, sign-off)
   * - Setup WNS, func, SS
     - +20.0 ps
     - -3.7 ps
   * - Hold WNS, func, FF
     - +14.7 ps
     - +7.7 ps
   * - Hold WNS, shift, FF
     - +15.0 ps (gated registers untimed)
     - -75.5 ps
   * - Insertion delay, clk_core, SS
     - 321 ps
     - 306.0 ps
   * - Skew, clk_core, SS
     - 66.5 ps
     - 67.7 ps
   * - Hold buffers
     - 3.98%
     - 3.98%
   * - Cell area
     - 15,009 um2
     - 15,035 um2
   * - Utilization
     - 55.9%
     - 56.0%
