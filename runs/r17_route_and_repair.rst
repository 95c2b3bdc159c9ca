.. =============================================================
.. r17_route_and_repair.rst
.. Run r17: detailed routing, repair ECO and sign-off of release 1.2
.. =============================================================

==============================================================
r17: Detailed Routing, Repair ECO and Sign-off of Release 1.2
==============================================================

1 Run
=====

Run r17 continues r16 in the same build folder. The stages up to
``7_1_routes.odb`` are r16's (flow of 51ca5d7). Detailed routing was run again
from the start, because r16's stopped in iteration 4 when its session ended.
The droute script of 72cc05f differs from r16's only in one extra line: it
writes ``7_2_droute_nofill.odb`` before fill.

* ``make droute`` ran detailed routing on its pinned 14 threads, with no swap
  file. Beside it ran a one-thread trial build in another folder (section 6).
* The threshold ECO, the repair ECO and ``finish`` followed. The ECO chain was
  changed twice during the run (1f36e81, 8640ede), for the reasons in
  section 3.
* The repair ECO of 8640ede ran in a copy of the build folder, from a
  worktree of that commit. Its outputs were then copied into the build
  folder: the databases, ``eco_final.spef``, ``eco_route.stamp`` and the
  logs. The stamps hash content, and that content was the same.
* ``make finish gds`` then ran. The whole sign-off run ran beside
  ``make views`` and ``make own-checks`` (``THREADS=4``).

r17 is therefore not a release run. Commands were started by hand between
stages, and one stage's results were copied in from another folder.

2 Detailed Routing
==================

The router gave r16's markers pass for pass through iteration 3 and ended
with none. The steps, from ``logs/droute.log``, are given below beside r16
and release 1.0's r12. CPU is the router's own count, in hours. Peak is the
router's own count in MB/1000.

.. list-table::
   :header-rows: 1

   * - Step
     - r17 elapsed
     - r17 CPU
     - r17 peak (GB)
     - r17 markers after
     - r16 elapsed
     - r12 elapsed
     - r12 markers after
   * - Pin access and guides
     - 0:06:14
     - 1:19:21
     - 3.6
     - --
     - 0:07:03
     - 0:09:58
     - --
   * - Iteration 0
     - 0:31:25
     - 6:08:26
     - 27.1
     - 27,179
     - 0:38:58
     - 0:50:57
     - 28,287
   * - Iteration 1
     - 0:56:41
     - 10:34:37
     - 31.4
     - 3,637
     - 0:58:36
     - 0:58:42
     - 3,604
   * - Iteration 2
     - 0:40:50
     - 7:37:51
     - 31.4
     - 2,179
     - 0:40:29
     - 0:40:20
     - 2,498
   * - Iteration 3
     - 0:19:39
     - 3:25:08
     - 31.4
     - 40
     - 0:21:17
     - 0:24:33
     - 68
   * - Iteration 4 (guide tiles)
     - 0:10:14
     - 0:14:03
     - 31.4
     - 6
     - --
     - 0:02:48
     - 5
   * - Iteration 5 (guide tiles)
     - 0:03:47
     - 0:03:50
     - 31.4
     - 6
     - --
     - 0:01:06
     - 5
   * - Iteration 6 (stubborn tiles)
     - 0:08:28
     - 1:54:43
     - 31.4
     - 0
     - --
     - about 0:09
     - 0

The router's total was 2:51:12 elapsed and 29:58:45 of CPU. The stage took
10,707 s (2 h 58 min 27 s) with loading, fill (120,730 cells), the placement
check and the database writes. r12's stage took 16,796 s.

Memory was sampled every 30 s. The sampled resident peak was 32,134,076 kB in
iteration 1, which is 30.6 GiB or 32.1 GB in decimal units. The router's own
peak was 31,426 MB.

Against the goal:

* No marker is left at the end: met.
* 32 GB resident: met in binary units and by the router's count. The
  sampled peak is 0.13 GB over in decimal units.
* 2 hours: missed by 51 minutes. Iterations 0 to 2 alone take 2 h 9 min.
  Iterations 1 and 2 reroute every worker that holds a marker, and the
  first pass leaves markers over the whole die (``runs/r16_first_run.rst``,
  section 4).

3 Threshold ECO and Repair ECO
==============================

The threshold ECO started from the routed database with setup +46.8 ps at SS.
It found these misses and swapped nothing::

    eco_swap: start: setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss
    eco_swap: end: 0 cells swapped to SLVT; setup 46.8 ps at ss, hold -3.2 ps at ff, 1 slew violators at ss
    eco_swap_shift: end: 0 cells stay SLVT; shift setup 81.8 ps at ss, hold -3.2 ps at ff

Hold at FF. Two packer registers missed: ``u_packer.g_bank[10].data[18]`` at
-3.2 ps and ``data[199]`` at -0.6 ps. Their launch clock arrives at 172 ps and
their capture clock at 245 ps. Between them lie one inverter and an AO21x2
that drives 32 loads.

Slew. One pin missed the slew limit at SS: ``_077314_/A`` at 321.6 ps
against 320 ps. It is an inverter 86 um away from the SDFHx1 output that
drives it, ``u_egress_control.u_fabric_rx.port_cell[82]``. A scan flop has
no SLVT twin that the flow may use, so the threshold ECO cannot repair it.

Release 1.0's chain ended with the threshold ECO, because its routed database
had no such miss. 1f36e81 puts the repair ECO, with its window routing, into
the chain: ``eco_func`` then ``eco``, and ``finish`` then reads
``7_3_eco_route.odb``. ``eco_func`` now buffers each net over the slew limit
beside its driver with ``ECO_SLEW_BUFFER`` (BUFx4). Its first run added the
BUFx4 and 24 delay cells, and ended at hold +10.0 ps in its own two-corner
session.

``make paths`` on that first final database (one corner a session, wires
extracted in the session, as sign-off reads them) then read five
``fab_tx_cell`` output ports at -1.5 to -0.4 ps of hold at FF in func. In
shift the same ports read +0.5 to +1.6 ps. The port delays count from the
register clock pin that the sign-off tool's ``at_mean_arrival`` names:

* with both corners loaded, it names the pin nearest the mean at both corners
  at once;
* with FF alone, it names the pin nearest the FF mean.

The ECO sessions load SS and FF, so they read these ports at +10 ps or more.
8640ede adds ``flow/eco_hold.tcl``: hold repair with FF alone loaded, func
then shift, between ``eco_func`` and the ECO's routing. These sessions do not
time setup at SS; the sign-off run judges it.

The chain of 8640ede gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Start
     - Added
     - End
   * - ``eco_func`` (SS and FF, func)
     - setup +46.8 ps, hold -3.2 ps, 1 slew miss
     - 1 BUFx4, 24 delay cells
     - setup +46.8 ps, hold +10.0 ps
   * - ``eco_hold`` func (FF alone)
     - hold -1.6 ps
     - 89 delay cells
     - hold +10.0 ps
   * - ``eco_hold`` shift (FF alone)
     - hold +8.3 ps
     - 3 delay cells
     - hold +10.0 ps
   * - ``eco`` (SS and FF, shift)
     - hold +10.0 ps
     - none
     - hold +10.1 ps on wires extracted again

The ECO's routing took the 234 nets of the 117 changed cells in 6 windows:

    window_route: 234 nets in 6 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 93102
    window_route: 427 s, peak 7.83 GB in this session, 2.75 GB in a window session

The stage times were as follows. The threshold ECO's times are those of its
second run, which the new ``ECO_SLEW_BUFFER`` setting caused, since the
stamp hashes every ``ECO_`` setting.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - eco_extract, eco_swap, eco_swap_shift
     - 99, 202, 191
   * - eco_func, eco_hold_func, eco_hold_shift, eco
     - 226, 122, 101, 771
   * - finish
     - 19

4 Sign-off Run
==============

The whole sign-off run (``signoff run signoff/dubline_hao.toml -j 6 --out
build/signoff/full``) of the final database of 8640ede started at 14:26. It was
stopped by hand at about 3,000 s, after ``mutants``. A command meant to stop
the own-check job (section 5) took down the sign-off job as well, because
both ran in one process group. So it gave **no verdict**, and release 1.2 is
not signed off.

The 23 checks that had ended all passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  crossings    9 of 9 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 557 s
    PASS  bench        17 of 17 items passed, 641 s
    PASS  rtl          6 of 6 items passed, 776 s
    PASS  parasitics   3 of 3 items passed, 810 s
    PASS  electrical   13 of 13 items passed, 810 s
    PASS  slack        42 of 42 items passed, 818 s
    PASS  corners      11 of 11 items passed, 818 s
    PASS  coverage     3 of 3 items passed, 876 s
    PASS  routing      6 of 6 items passed, 1456 s
    PASS  macros       15 of 15 items passed, 1519 s
    PASS  power        5 of 5 items passed, 1920 s
    PASS  gatesim      24 of 24 items passed, 2067 s
    PASS  ir           2 of 2 items passed, 2088 s
    PASS  drc          3 of 3 items passed, 2507 s
    PASS  mutants      2 of 2 items passed, 2813 s

``antenna``, ``frozen`` and ``rebuilt`` read N/A. The checks that had not
ended were ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``goals``,
``faults`` and ``record``. The structure check passed with the 744 spare
cells in place, and no allow entry was needed. drc reported 55,292 markers
in the 16 rules that stock blocks break too, in 85 of 425 windows.

A partial run of the unfinished checks followed (``--only
exceptions,clocks,constrained,sdc,goals --out build/signoff/rest``). It was
stopped with the session, in its timing sessions, and has no result.

A second partial run, ``--only exceptions,clocks,constrained,sdc,goals,faults
-j 6 --out build/signoff/rest2``, ran on the same final database at 7310822
and took 39 minutes::

    PASS  exceptions   3 of 3 items passed, 2198 s
    PASS  clocks       16 of 16 items passed, 2199 s
    PASS  constrained  19 of 19 items passed, 2199 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_lrx_n, rst_ltx_n
    PASS  sdc          22 of 22 items passed, 2201 s
    ERROR goals        0 of 7 items passed, 0 s
    ERROR faults       2 of 3 items passed, 154 s
            error vt_slvt_swap: the fault's build failed, which is no catch [...]:
            [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_tile_0_0_nand2_0

* ``goals`` reads figures that other checks measure (die and core size,
  utilization, the bench's throughput), and those checks were left out by
  ``--only``. It is judged only in a whole run.
* ``faults`` found a fault script that the spares break. The fault
  ``vt_slvt_swap`` swaps every LVT gate with an SLVT twin, and the database
  refuses to swap a do-not-touch spare. 14e9166 makes the script skip
  do-not-touch cells. On a copy of this final database it then swapped
  53,623 cells, and ``make check-vt`` failed with 61.9% SLVT, as it should.
  ``--only faults --out build/signoff/faults2`` then passed (3 of 3 items,
  with the 6 release-only faults not planted).

With the 23 checks of the stopped whole run, every check but ``goals`` and
``record`` has now passed on r17's final database in some run. No whole run
of it has ended, so it has no verdict. The next whole sign-off run of 1.2 is
the release run.

5 Worst Paths and Spares
========================

``make paths`` on the final database of 8640ede gave the slacks below, in ps,
beside release 1.0's from r12 (``runs/r12_rebuild.rst``, section 3). Each
session loads one corner and mode and extracts the wires itself.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 1.2 (r17)
     - Worst endpoint in 1.2
     - 1.0 (r12)
   * - func, setup at SS (clk_core)
     - +46.79
     - ``u_egress_control.u_reassembly.read_address[24][4]`` D
     - +23.73 (``u_config.entry_data[0][23]``)
   * - func, hold at FF
     - +10.14
     - ``u_packer.g_bank[13].data[4]`` D
     - +6.42 (cell store macro ``addr_in[5]``)
   * - shift, setup at SS
     - +81.79
     - ``u_pacer.g_flow[11].pacing_nonzero`` D, from ``rst_core_n``
     - +71.86
   * - shift, hold at FF
     - +10.14
     - ``u_packer.g_bank[13].data[4]`` D
     - +6.42

In func at FF, the worst output-port hold is ``fab_tx_cell[316]`` at
+10.27 ps. On the first final database, before ``eco_hold``, it was -1.51 ps.

Own checks. ``make own-checks`` ran on the final database of 8640ede:

* The floorplan check passed: measured utilization 57.1%, planned 56.5%,
  and the 16 chains.
* The clock-tree check passed in both modes. In func, clk_core's insertion
  is 311.4 ps and skew 72.1 ps at SS. In shift, the test clock's window is
  72.1 ps at SS and 67.9 ps at FF.
* The hold-buffer check then failed one item, 'every cell serves a path',
  on 24 cells. They are the spare clusters' HB1xp67 delay cells, which serve
  no path by design. 2364b0e sets cells named ``spare_*`` apart from the
  delay-cell census. They still count in the standard-cell area, and the
  spare check covers them.
* The own-check job was then stopped, and a second one started (below).

After 2364b0e, ``make views`` wrote the hold-buffer report again, and its
check passed:

    PASS  delay cells found          6224 cells, 6059 on an end point's worst hold path, 71 of 165 more by search; 24 spare delay cells set apart
    PASS  every cell serves a path   6130 in func, 94 in shift only
    PASS  hold buffer area           635.2 um2, 4.12% of standard-cell area, under 10.0%

The existing fault ``hold_buffers_unloaded`` still exercises the failing
path of that item. No fault yet tests the exclusion by name.

A second ``make own-checks`` with the corrected script started at 15:22. Its
layout checks all passed on the final database: floorplan, clock trees,
hold buffers, Vt (SLVT 4.1% of cells) and spares (``LAYOUT CHECKS PASS``).

* Spares: 744 cells in 57 logic and 12 state clusters, 63.03 um2.
* Every tile with cells (47), both channels and the strip hold a logic
  cluster.
* 1,188 gate inputs are on their own cluster's ties.
* The spare flops' clock offsets are within -1.7 ps of their leaf means at
  FF, and their 48 chain links hold with +14.5 ps or more at FF.
* The largest Manhattan distance from a standard cell to a logic cluster
  is 26.4 um in the tiles, 22.8 um in the line transmit strip, and 21.5 and
  19.2 um in the two channels.

The scan-shift check of that job passed: all 16 chains shifted in the final
netlist (Verilator, 1,620 cycles, longest chain 1,364). The job was stopped
with the session during the four-state check. A third job
(``make four-state`` and ``make check-handoff-sdc THREADS=1``) then passed
both:

* Four-state: 600 core cycles after reset release in Icarus, no control
  output unknown (``FOUR_STATE PASS 0 failures``).
* Hand-off SDCs: all six files (func and shift at SS, TT and FF) passed
  their check in plain OpenSTA. In func at SS the worst setup is
  +46.787 ps, and at FF the worst hold is +10.140 ps, each the same with the
  original constraints, and the 1,271 port slacks agree within 0.0007 ps.

The hold-buffer check's exclusion by name now has a fault of its own
(7b7d16a): a spare delay cell is set apart only while its input is on a
tie cell and its output is open. On this final database the check passes,
with 24 spare delay cells idle. It fails once a delay cell on a hold path is
renamed ``spare_fault_hold6573`` (``tests/cases/hold_buffers_spare_named.tcl``).

The picture of the final database is ``r17_release_12.png``, drawn by
``make report REPORT_STAGE=final`` and scaled to 40%.

.. image:: r17_release_12.png

6 Routing Goal: the Second Attempt Prepared
===========================================

The second attempt named in ``runs/r16_first_run.rst``, section 5, is a grid
with half the M2-to-M5 via stacks. With ``PDN_M5_PITCH = 10.8`` instead of
5.4, every M5 strap keeps its stacks, and half as many straps cross the
rails.

A trial build of this attempt was started in a folder of its own, on one
thread beside the routing, from r16's synthesis and floorplan:

    make groute BUILD_DIR=/var/cache/dubline_hao/a2/dubline_hao PDN_M5_PITCH=10.8 THREADS=1

* The power grid check found every shape on VDD and VSS connected.
* The run reached ``7_1_routes.odb``.
* The stage times were 6,047 s for groute and 4,702 s for groute_shift,
  on one thread.
* The repair's estimates at global routing were setup +37.8 ps and hold
  +10.1 ps in func (r16: +39.1 and +10.6).

Its detailed routing has not run. A route probe of its first pass and
iteration 1, judged against r17's figures above, is the next step. The
sign-off IR check then judges the drop.
