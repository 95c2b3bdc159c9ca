.. =============================================================
.. repair_bench.rst
.. Testbench, model and RTL checks of release 1.4
.. =============================================================

=============================
Testbench of Release 1.4
=============================

1 Faults and Mends
==================

Release 1.4 is release 1.3 with four faults mended in the RTL. Each broke a
rule of the interface specification, and the table below gives the rule, the
cause in release 1.3 and the mend.

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule
     - Cause in 1.3
     - Mend in 1.4
   * - Rate words after a reset
     - 7.2: ``IN_RATE`` and ``OUT_RATE`` reset to 0
     - The two rate tables are register files that no reset clears, so a
       flow's active word after a core reset or power-up was whatever the
       macro held
     - One written flag per flow and table (64 flops), cleared by the core
       reset and set by the flow's first bank flip. The flag is registered
       beside the macro read, and the word read is ANDed with it.
   * - Absolute returns of Flush and Fill
     - 5.2: the absolute 0 on entry to Flush, the absolute of Fill on entry
       to Fill
     - ``ahead_take`` needed a state other than Idle, so the absolute 0 left a
       round late, and the Fill credit a round after the flush ended
     - Both absolutes are taken in the slot of entry. The Fill credit counts
       ``high`` as moved in that slot.
   * - Return in a slot with a threshold move
     - 4.4 and 6.3: returns are offered from the flow's slot, moves apply in
       any state
     - ``ahead_take`` needed ``!move_valid``, and a deferred absolute 0 could
       be replaced by the Fill credit
     - No move holds back a take. A pending absolute 0 holds the flush a
       round, so the Fill credit never replaces it.
   * - Flush of ``DRAIN_CYCLES`` 65505 to 65535
     - 5.2: ceil(``DRAIN_CYCLES`` / 32) rounds
     - 2048 did not fit the 11-bit drain count and became 0
     - The drain register holds the rounds left after the current one, so 11
       bits hold 2048 rounds

A return register that refuses a take is not reached today, because
``fabric_tx`` takes a valid return in every cycle. The flush guard for a
pending absolute 0 therefore never acts in the testbench.

The RTL was checked with ``verilator --lint-only -Wall`` (the same 11 warnings
as 1.3) and synthesized: 81,825 cells and 13,362.6 um2 with flops at their
scan size, against 13,315.4 um2 for 1.3's RTL in the same tool run.

2 New Checks
============

The bench keeps its twelve runs, the most that the sign-off command takes, so
the new checks run inside ``test=reset_core`` and ``test=credit``. They were
written from the interface specification and the repaired behaviour, not from
the RTL. The model gained a rate table with active and shadow words and a
written flag per word, the flush length over the whole 16-bit range, the
absolute returns on entry to Flush and Fill, and the drop rule for stale cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it checks
   * - ``check_unwritten_rates``
     - ``test=reset_core``
     - Flow 10 after power-up and flow 14 after a core reset (both banks of
       flow 14 written and made active before it) run at rate 0 with ingress
       and egress enabled and no rate write, and a ramp on each starts from 0
       (``IN_RATE_NOW`` and ``OUT_RATE_NOW`` after the first step)
   * - ``check_stale_sweep``
     - ``test=credit``
     - With ``DRAIN_CYCLES`` 32, 64 and 96, one stale cell arrives k cycles
       after the absolute 0 leaves, for every k up to one flush plus 3. Drop
       or store must match the model, and where the round-trip rule holds the
       fill plus the Fill credit equals ``high``. Both absolutes leave 2 cycles
       after the end of a slot of the flow, one flush apart.
   * - ``check_move_meets_flush``
     - ``test=credit``
     - A held engine is released at a fixed tick phase, so that its move of
       ``low`` and ``high`` falls in one slot, while egress is enabled one
       round later in each of 13 passes, raising and lowering in turn, with
       ``DRAIN_CYCLES`` 32 and 64. Each pass needs one absolute 0 and the Fill
       absolute exactly one flush later, and at rest the far end's credit plus
       the fill equals ``high``.
   * - ``check_long_flush``
     - ``test=credit``
     - ``DRAIN_CYCLES`` 65535, 65505 and 65504 give 65,536, 65,536 and 65,504
       cycles between the two absolutes

3 Results
=========

On release 1.3's RTL (commit 080758e) the bench run failed two of its 17
items. A run stops at its first error, so the other checks of ``test=credit``
were seen to fail with ``+max_errors=400``, which printed 108 errors::

    fail run/test=reset_core: ERROR flow 14 enabled before any rate write: fill 0, stored 0,
        credit 2, state 2, expected 3, 2, 4 and Run at rate 0
    fail run/test=credit: ERROR DRAIN_CYCLES 32, stale cell 1 cycles after the absolute 0:
        stored, expected dropped with a block latency of 2
    ERROR DRAIN_CYCLES 32, high 22 to 21 enabled 0 rounds after the release: flow 19
        returned absolute 20 before any absolute 0
    ERROR DRAIN_CYCLES 64, high 21 to 22 enabled 0 rounds after the release: flow 19
        absolute 22 left 32 cycles after the absolute 0, a flush of DRAIN_CYCLES 64 is 64
    ERROR DRAIN_CYCLES 65535: flow 18 absolute 6 left 32 cycles after the absolute 0,
        a flush of DRAIN_CYCLES 65535 is 65536

On the mended RTL the stale-cell sweep stores cells from 30, 62 and 94 cycles
after the absolute 0 (one flush less 2), and the long flushes measure 65,536,
65,536 and 65,504 cycles. The function run of the merged tree (``make
function``, the bench, mutants and coverage) gave the figures below.

The table gives the function run inside ``make ci THREADS=6`` on commit
acb9b9e (8 min 57 s for the whole CI target).

===============================  =====================================
Figure                           Release 1.4
===============================  =====================================
Bench                            17 of 17 items, 21.0 s of simulation
Mutants, all modules             29 of 30, 96.7% (bar 85%)
Mutants, control logic           19 of 20, 95.0% (bar 70%)
Survivors                        25 and 99, argued equivalent
                                 (``runs/mutants.rst``, section 6)
Coverage, lines                  1,180 of 1,184, 99.66%
Coverage, branches               438 of 441, 99.32%
===============================  =====================================

Coverage misses the same lines and branches as in 1.3, the saturation of owed
credit at its maximum (``rtl/reassembly.sv`` 693 to 702 and 864,
``runs/coverage.rst``, section 2). The path of a refused take adds no
uncovered line, since the pending bit is written in one expression.

4 Port Latency
==============

The absolute 0 and every other return leave on ``fab_tx`` 2 cycles after the
end of the flow's slot, and a cell taken from ``fab_rx`` at the last edge of
the slot in which Fill is entered is already judged against Fill. A stale cell
is therefore dropped when it arrives at most one flush less 3 cycles after the
absolute 0 left, and ``DRAIN_CYCLES`` must exceed the round trip through the
fabric plus 2 core cycles. Only the sum is independent of where a slot's edge
is counted. Interface specification 5.2 and integration notes 8 state it.

5 Not Checked
=============

* The RTL runs of the sign-off command start the memories at 0, so flow 10
  after power-up passes on release 1.3 too, and only the core-reset case
  fails there. With ``+verilator+rand+reset+2`` or all ones, flow 10 failed on
  1.3 (``IN_RATE_NOW`` 0xfffffffe) and passed on 1.4, by hand. The sign-off
  gate simulation starts from three random seeds and all ones, and its
  ``test=reset_core`` passed on 1.4's synthesized and final netlists in r24.
  No gate simulation of 1.3 with the new checks was run.
* A stale cell that arrives one flush less 2 cycles or later after the
  absolute 0 is stored after the Fill credit was taken, so the fill plus the
  credit is ``high`` plus 1. That lies outside the round-trip rule and is not
  checked.
* The delay from the ``FLOW_CONTROL`` write to the absolute 0 is printed, not
  checked (10 to 28 cycles on 1.4, 42 to 60 on 1.3), since the configuration
  path's delay is not specified at the ports.
* A lowering in the slot in which Fill is entered is checked only at rest, not
  cycle by cycle.
* The three long flushes run one after another, since when ``DRAIN_CYCLES`` is
  sampled for flows in Flush together is not part of the check.
* The same-slot cases of a move and an owed return rest on the existing ramp
  and collision checks and on ``check_move_meets_flush``. No check aims at an
  owed return of exactly one cell meeting a lowering.
