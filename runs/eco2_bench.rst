.. =============================================================
.. eco2_bench.rst
.. Testbench and model of release 1.3 (ECO 2, ramp hold)
.. =============================================================

=================================
Testbench of Release 1.3 (ECO 2)
=================================

1 Change and Commands
=====================

Release 1.3 adds ``hold`` in bit 3 of each engine's ``ENGINE_CONTROL``
(Architecture Plan, section 14.1). A held engine begins no step and drops a
tick pending in its run state, a step already begun is finished whole, and a
write that changes ``hold`` takes effect from the next cycle. The testbench
and model were written from that section, section 14.3, items H1, H2, H5 and
H6 of the Release 1.3 review and the interface specification, not from
``eco/eco2_rtl.patch``. Their change is ``eco/eco2_bench.patch``, which make
applies to the copy in ``build/eco2/src`` after the RTL patch. ``rtl/``,
``model/`` and ``tb/`` of the checkout stay release 1.2's.

The runs used the working tree on a13a6e3, on a host of 15 cores shared with
other jobs, in this order:

::

    make eco2-src
    make eco2-bench THREADS=6          (1 min 35 s)
    make eco2-mutants THREADS=6        (5 min 3 s)
    make eco2-coverage THREADS=6       (1 min 41 s)
    make eco2-hand-mutants THREADS=6   (4 min 59 s)

2 Model and Testbench
=====================

The model predicts ``hold`` for every engine from the writes alone, so every
read of ``ENGINE_CONTROL`` in every run checks bit 3, and a start, a refused
start or a release is followed through the ramp's steps. The changes to
``model/dubline_model.sv`` are listed below.

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - ``hold_next``
     - The next value of ``hold``, which is bit 3 of any ``ENGINE_CONTROL``
       write and 0 after a core reset
   * - ``register_map``
     - Keeps ``hold`` per engine, set by every ``ENGINE_CONTROL`` write and
       cleared by ``reset()``. The read mask of ``ENGINE_CONTROL`` is 0x1F0F,
       and bit 3 of every ``ENGINE_CONTROL`` read is expected exactly.
   * - ``ramp_model``
     - ``held`` makes a tick take no step

The new items run as a fifth part of ``test=config``, after the tick floor
and ``done`` items, so the bench keeps its twelve runs and every run of 1.2
is unchanged. Engine 0 ramps flow 24, which plays a cell every 32 rounds,
engine 1 ramps flow 25, engine 2 ramps flow 26 in 200 steps and engine 3
flow 27. ``RAMP_TICK`` is 256 throughout. Every ramp moves both rates by one
LSB a step, so the ingress rate counts the steps, and each read checks that
the egress rate and the thresholds show the same number of whole steps. The
items of section 14.3 map to the checks below.

.. list-table::
   :header-rows: 1

   * - Item
     - Check
     - What is required
   * - Read-back
     - ``check_hold_bits``
     - On every idle engine, bit 3 reads what was written by 0x8, 0xC, a
       refused start with bit 3 (``rejected`` and ``hold`` 1) and one without
       it (``hold`` 0). Bits 0 to 2 and the flow field act as in 1.2.
   * - Hold set one step before the last
     - ``check_hold_mid_ramp``
     - Engine 0 is held for 6 ticks as soon as the first of six steps shows.
       Each read shows ``busy`` 1, ``done`` 0, ``hold`` 1, the rates and
       ``low`` of step 1, and ``high`` 12 until the waiting lowering completes
       and 11 after it.
       The lowering must be seen waiting while held and completed before the
       release, with a cell played in between.
   * - Release
     - ``check_hold_mid_ramp``
     - After a release mid-period, read back to back, step 2 shows within 24
       cycles of the next tick's phase and not before. ``busy`` falls 4 ticks
       later with rates and thresholds at their targets, ``done`` 1 and
       ``hold`` 0.
   * - One engine held while another ramps
     - ``check_hold_mid_ramp``, ``check_hold_last_step``
     - Engine 1 takes at least 5 steps in engine 0's 6 held ticks (6 in the
       run) and ends its 12 steps within the time of an unheld ramp. Engine 2
       stays held, without a step, from the sweep to the core reset.
   * - Write setting ``hold`` as a step begins
     - ``check_hold_sweep``
     - The hold write is moved across the tick by bisection. At the last
       offset that stops the step no step is taken. One cycle later the step is
       taken whole and no further step follows. A release one cycle before
       that offset is in time for the tick, a release at it is not and the
       step comes one tick later.
   * - Hold set during the last step
     - ``check_hold_last_step``
     - Written in the cycle in which engine 1's last step begins, the ramp
       ends with ``done`` 1 and ``hold`` still 1. Written one cycle earlier,
       ``busy`` stays 1 while held and the ramp ends at the tick after the
       release.
   * - Start with bit 3 set
     - ``check_hold_start``
     - The start is accepted and held, with the flow's active rates and no
       step for 3 ticks. A refused start with bit 3 then holds the busy engine
       and one without it releases it, followed tick by tick against
       ``ramp_model``.
   * - Write to a held engine answered with 0
     - ``check_held_reads``
     - Writes of 0x8 to the held engine, right after a read of it, answered
       with 0 (every release write is checked the same way).
   * - Read of a held engine, then ``RAMP_TICK``
     - ``check_held_reads``
     - ``RAMP_TICK``, ``DRAIN_CYCLES``, ``IN_TARGET``, ``THRESHOLD_TARGET``,
       ``OUT_STEP`` and an unheld engine's ``ENGINE_CONTROL``, each the next
       request after a read of the held engine, read exactly.
   * - Answer waiting while another entry reads a held engine
     - ``check_held_answers``
     - Four requests follow the first grants of a 32-cell release burst, so
       their answers wait 38 to 41 cycles against 7 when quiet. Reads of the
       held engine posted more than 7 cycles before an earlier answer left
       must exist (3 and 2 in the two passes), and every answer is exact.
   * - Core reset while held in mid-ramp
     - ``check_hold_reset``
     - Engine 2 is held at step 20 of 200 when the core reset comes. The
       first request after the reset reads its ``ENGINE_CONTROL`` as 0, and so
       do the other engines. A ramp started after the reset ends in two
       ticks.

A sixth check, ``check_empty_flows``, answers a mutant survivor (section 5).

3 Runs
======

``make eco2-bench`` passed lock, design and bench, 17 of 17 bench items. Its
figures are set against release 1.2's release run r20 below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (1.2)
     - 1.3, patched copy
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - ``test=config`` simulated
     - 90 us
     - 113 us (119,650 cycles)
   * - ``test=config`` wall time
     - 2.5 s
     - 2.9 s
   * - All runs, ``rtl_simulation_s``
     - 11.2 s
     - 12.0 s, against 40 s
   * - ``bench_max_cycles``
     - 102,524
     - 119,650

The hold items report their own figures::

    steps show in the answers between cycles 164 and 168 of the tick period
    a hold write stops the step up to offset -17, and the step begins at -16
    answer burst 0: quiet answer in 7 cycles, answers after 38 39 40 41
    answer burst 0: 3 reads of the held engine met a waiting answer
    answer burst 1: 2 reads of the held engine met a waiting answer
    engine 0 held 6 ticks with a lowering waiting, engine 1 took 6 steps
    engine 2 held at step 20 of 200 for the core reset

Two more runs set the new items against the RTL. Release 1.2's bench on the
patched RTL passed 17 of 17, so a write with bit 3 at 0 behaves as in 1.2 as
far as that bench sees. The new bench and model on release 1.2's RTL failed
``test=config`` alone, with the other eleven runs passing::

    fail run/test=config: BENCH FAIL (1 errors), after: [91342.4 ns] ERROR read 0400: 00000600, expected 00000008 (mask 00000008)

With ``+max_errors=100000`` that run gave 221 errors, among them failures
of read-back, the sweep (``a hold write 80 cycles before the step showed did
not stop it``), both release passes, every read of the mid-ramp hold, both
last-step passes, the start with bit 3 and the check before the core reset.
The waiting-answer and back-to-back read items fail there only through bit 3
of their reads of the held engine. The mutants below show that they catch a
wrong qualification.

4 Hand Mutants
==============

Each mutant is a patch on the patched copy, ``eco/eco2_mutant_*.patch``.
``eco/eco2_hand_mutants.sh`` (``make eco2-hand-mutants``) copies
``build/eco2/src`` into ``build/eco2/hand_mutants/NAME``, applies the patch,
writes that folder's ``design.json`` and runs ``signoff run
signoff/dubline_hao_eco2.toml --only bench -D build=FOLDER``. It fails if the
unmutated copy fails, if a patch does not apply or if a mutant passes every
run. Its result is given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First error
   * - ``hold_no_stop``
     - Run to request on ``tick_pending`` alone
     - ``[93291.6 ns] engine 2 took 1 steps while held``, then ``a hold write
       80 cycles before the step showed did not stop it``
   * - ``hold_read_unqualified``
     - ``hold`` of the last engine read (``engine_read_field[0]`` and bit 3 of
       ``engine_read_data``) ORed into ``complete_data``, the data of every
       entry, without ``WAIT_ENGINE`` and ``wait_read``
     - ``[91349.9 ns] read 0400: 00000008, expected 00000000`` (a write
       answered with 0x8), and reads of ``RAMP_TICK`` answer 0x108 for 0x100
   * - ``hold_no_reset``
     - ``hold`` without its core reset
     - ``[109461.9 ns] read 0420: 00000008, expected 00000000 (mask 00000008)``,
       the first read after the core reset

Each is caught by ``test=config``, and the unmutated copy passes 12 of 12.
With a fourth patch that changes only a comment, ``eco2_mutant_none.patch``,
the script ended ``none: pass 12 runs`` and ``eco2_hand_mutants: FAIL (1 of
5 copies not as required)``, and make failed. That patch was then removed.

A variant not kept as a file ORs the same term, qualified by
``WAIT_ENGINE`` and ``wait_read``, into every entry's data register without
the entry's load select, so only answers that wait in an entry gain bit 3.
Writes stay answered with 0 and ``check_hold_bits`` passes. It was caught by
``check_held_reads`` with engine 2 held (``[100558.4 ns] read 0002:
000001e8, expected 000001e0``), and by both passes of ``check_held_answers``.

5 Mutants and Coverage
======================

The first mutant run left three survivors, 26, 99 and 109, with 29 of 30
caught over all modules and 18 of 20 in control logic. Mutants 26 and 99
survive in 1.2 too and are argued equivalent in ``runs/mutants.rst``,
section 3. Mutant 109 inverts ``store_here & !serve_here`` as the load
condition of ``fill_nonzero``, so a flow in Run with an empty region is
served. In r20 the draw put it on flow 10, which ``check_empty_run`` covers
with a start level of 0. The patched RTL moves it to flow 11 (the mutated
netlist's term reads bit 11 of the store and serve vectors where r20's read
bit 10), where no run leaves a flow in Run with no cell. ``check_empty_flows``
now gives all 32 flows a start level of 0, requires fill 0 in Run and no
underrun after 8 rounds, then one cell each, 32 words and 32 underruns. It
failed at once on the same change made by hand for flow 11:
``flow 11 fill 255 state 3 with start level 0 and no cell, expected 0 and
Run``. The second run caught 109 in ``test=config``. The figures are given
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (1.2)
     - 1.3, first run
     - 1.3, final
   * - Caught, all modules (bar 85%)
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - Caught, control logic (bar 70%)
     - 19 of 20, 95.0%
     - 18 of 20, 90.0%
     - 19 of 20, 95.0%
   * - Survivors
     - 26, 99
     - 26, 99, 109
     - 26, 99
   * - Lines covered (bar 90%)
     - 1,166 of 1,170, 99.66%
     - 
     - 1,171 of 1,175, 99.66%
   * - Branches covered (bar 90%)
     - 432 of 435, 99.31%
     - 
     - 435 of 438, 99.32%

Coverage misses the same lines as in 1.2, the saturation of owed credit in
``rtl/reassembly.sv`` (lines 664, 665, 672 and 835). Every line and branch of
the hold logic is reached. None of the 50 drawn mutants falls on the hold
logic itself (3 lie in ``rtl/ramp.sv``, elsewhere), so the hand mutants are
its only mutation test.

6 Not Checked
=============

* Gate-level simulation (``gatesim``) and the sign-off checks after it did
  not run. They belong to the ECO's whole sign-off run.
* A write's own latency to the engine is not visible at the ports. The sweep
  shows that one cycle separates a write that stops the step from one that
  does not, and that a set and a release change sides at the same cycle. It
  cannot tell a ``hold`` that acts from the next cycle from one that acts in
  the write's own cycle, since both move the two boundaries together.
* The hold items use ``RAMP_TICK`` 256 and four engines alone, and no line
  traffic but flow 24's far-end cells. ``test=ramp`` holds no engine.
* A ramp that waits only for a lowering of ``high`` when it is held (the
  interface specification, section 6.4) is not run.
* The script's failure on a failing unmutated copy was not shown, because
  that would need a broken ``build/eco2/src``, which other jobs read.
