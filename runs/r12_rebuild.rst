.. =============================================================
.. r12_rebuild.rst
.. Rebuild of release 1.0 as the start of ECO 1
.. =============================================================

=====================================
r12: Rebuild of Release 1.0
=====================================

ECO 1 starts from the final database of release 1.0, which is not kept
outside the build folder. Run r12 rebuilt it from a fresh clone on a new host
with an empty build folder (``build/`` a link to a new folder under
``/var/cache``), with one command:

    make build/dubline_hao/final.odb THREADS=8

It started at 15:16 UTC on 2026-12-22 at commit 97ae5ee, with the ECO's
limits file copied in (4e9e256, which no stage's stamp reads), and ended at
20:14 UTC in the same session. Detailed routing ran on the committed
``ROUTE_THREADS`` of 14. A 16 GB swap file was added by hand before the start
as a guard; the host has 15 cores and 47 GB. Other work of the ECO (patched
simulation, synthesis of the patched RTL, trials on copies of early
databases) ran beside the rebuild on up to six threads.

1 Stages
========

The stage times from ``logs/runtime.txt`` are given in the table below, in
seconds, against r10's host (r09 to global routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - r09, r10
     - r12
   * - synth
     - 305
     - 239
   * - global_place, place
     - 321, 424
     - 193, 432
   * - cts, cts_repair, shift_repair
     - 772, 642, --
     - 690, 498, 133
   * - groute, groute_shift
     - 1,839, 1,223
     - 1,911, 1,085
   * - droute
     - 16,796 (14 threads)
     - 11,980 (14 threads)
   * - eco_extract, eco_swap, eco_swap_shift, finish
     - --
     - 69, 154, 142, 18

2 Detailed Routing
==================

The router gave the markers of r10 pass for pass, and the same vias::

    [INFO DRT-0199]   Number of violations = 28287.
    [INFO DRT-0199]   Number of violations = 3604.
    [INFO DRT-0199]   Number of violations = 2498.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 1028166.

The passes took 51.0, 58.7, 40.3, 24.6, 2.8, 1.1 and about 9 minutes, and the
router's peak was 42.3 GB. The swap file was not used.

3 Threshold ECO and Timing
==========================

The threshold ECO found nothing to swap, as in r10, and the final database
equals the routed one byte for byte::

    eco_swap: end: 0 cells swapped to SLVT; setup 23.7 ps at ss, hold 6.4 ps at ff, 0 slew violators at ss
    eco_swap_shift: end: 0 cells stay SLVT; shift setup 71.9 ps at ss, hold 6.4 ps at ff

The worst paths of the final database, from ``make paths`` (one corner and
mode a session, extracted wires), are listed below with their slack in ps.
r10's records give these slacks but no paths. In shift, ``scan_en`` is left
free as in the shift repair, so the hold paths at FF are those of func.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Endpoint
   * - func, setup at SS
     - 23.73
     - ``u_egress_control.u_config.entry_data[0][23]`` D
   * -
     - 23.73
     - ``u_egress_control.u_config.entry_data[1][23]`` D
   * -
     - 24.27
     - ``u_egress_control.overflow_drop`` D
   * -
     - 24.46
     - ``u_egress_control.u_config.counter_event[3]`` D
   * -
     - 25.25
     - ``u_egress_control.u_config.entry_data[3][23]`` D
   * - func and shift, hold at FF
     - 6.42
     - ``u_cell_store.u_sram.u_macro`` addr_in[5]
   * -
     - 7.46
     - ``u_packer.g_bank[10].data[74]`` SI
   * -
     - 7.83
     - ``u_packer.g_bank[27].data[125]`` D
   * -
     - 8.37
     - ``u_cell_store.u_sram.u_macro`` addr_in[3]
   * -
     - 8.45
     - ``u_packer.g_bank[11].data[111]`` D
   * - shift, setup at SS
     - 71.86
     - ``u_pacer.fabric_credit[8][7]`` D
   * -
     - 79.07
     - ``u_pacer.pacing_credit[8][2]`` D
   * -
     - 79.23
     - ``u_pacer.pacing_credit[8][5]`` D

The answer registers of the configuration agent (``entry_data``) carry the
worst setup paths, and ECO 1 changes the cone of their bit 2.

4 Sign-off Run
==============

The whole sign-off run of the rebuilt database, ``signoff run
signoff/dubline_hao.toml -j 8 --out build/signoff/full`` (without
``--record``), started at 20:33 beside ``make views`` and ended with
SIGNOFF PASS after 3,655 s::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 83 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  crossings    9 of 9 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  rtl          6 of 6 items passed, 810 s
    PASS  parasitics   3 of 3 items passed, 901 s
    PASS  electrical   13 of 13 items passed, 901 s
    PASS  corners      11 of 11 items passed, 908 s
    PASS  slack        42 of 42 items passed, 911 s
    PASS  bench        17 of 17 items passed, 1082 s
    PASS  coverage     3 of 3 items passed, 1487 s
    PASS  macros       15 of 15 items passed, 1547 s
    PASS  power        5 of 5 items passed, 2002 s
    PASS  ir           2 of 2 items passed, 2543 s
    PASS  routing      6 of 6 items passed, 2655 s
    PASS  gatesim      24 of 24 items passed, 2830 s
    PASS  drc          3 of 3 items passed, 3125 s
    PASS  mutants      2 of 2 items passed, 3317 s
    PASS  exceptions   3 of 3 items passed, 3652 s
    PASS  clocks       16 of 16 items passed, 3653 s
    PASS  constrained  19 of 19 items passed, 3654 s
    PASS  sdc          22 of 22 items passed, 3655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 118 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dubline_hao: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` wrote every view of the rebuilt database, the six hand-off
SDCs with their check among them. The own checks (``make check-layout
scan-shift four-state``) were not run on it in this session; r10's ran on a
database with the same router result and the same slacks.

5 Not Done
==========

- This host is replaced between sessions, so the rebuilt database serves this
  session only. The release run of 1.1 therefore cannot be one ``make
  signoff`` resumed over several sessions in one build folder.
- The own checks did not run on r12's database.
