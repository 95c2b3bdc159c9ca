.. =============================================================
.. mutants.rst
.. Mutant survivors of the testbench
.. =============================================================

=======================
Mutant Survivors
=======================

1 Result
========

``signoff`` draws 30 mutants over all modules and 20 more in control logic, and
the draw depends only on the RTL, which is unchanged here. With the testbench of
commit 5f1e4a6, seven mutants survived. Four new checks caught four of them.
Of the other three, two are equivalent (section 3), and mutant 101 differed only
in an outcome that the interface specification left open. That outcome is now
stated, and a fifth check catches the mutant (section 4). The figures of the
three testbenches are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of 5f1e4a6
     - With four new checks
     - With the disable sweep
   * - Caught, all modules (bar 85%)
     - 27 of 30, 90.0%
     - 29 of 30, 96.7%
     - 29 of 30, 96.7%
   * - Caught, control logic (bar 70%)
     - 16 of 20, 80.0%
     - 18 of 20, 90.0%
     - 19 of 20, 95.0%
   * - Set aside by rule and drawn again
     - 7
     - 7
     - 7
   * - Survivors
     - 7
     - 3 (mutants 26, 99, 101)
     - 2 (mutants 26, 99)
   * - Check time
     - 719 s, ``-j 6``
     - 535 s, ``-j 3``, beside bench and coverage
     - 545 s, ``-j 3``, beside bench

The last column comes from
``signoff run signoff/dubline_hao.toml --only lock,design,bench,mutants -j 3``
on the working tree, which also passed the lock, design and bench checks. The
middle column comes from the same command with coverage added, as ``make
function`` runs it. Mutant 7 of the first draw, the test enable of a clock gate
stuck at 0, is the one set aside in the count of all modules.

2 Survivors of 5f1e4a6
======================

Each survivor was read for the difference it makes at the ports. The table gives
the change, that difference and the check that now catches it, with the run that
caught it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Difference at the ports
     - Check, run
   * - 10
     - ``rtl/cell_store.sv:58``, flow 14: the constant of ``stored[f] != 2'd2`` made 3
     - A third completed cell of flow 14, with two stored, is written over the
       oldest instead of being dropped. ``FLOW_STATUS`` shows 3 stored cells and
       ``INGRESS_DROPS`` misses the drop.
     - ``check_two_slots``, ``test=credit``
   * - 26
     - ``rtl/reassembly.sv:588``: ``slot_drain_write`` stuck at 1
     - None (section 3.1)
     - survives
   * - 28
     - ``rtl/reassembly.sv:937``, flow 23: bit 3 of ``headroom`` inverted in
       ``room_down``
     - A cell of flow 23 that meets a lowering of high, taken from owed credit,
       is dropped with 8 or 9 cells of headroom, or stored with 0 or 1.
     - ``check_move_meets_cell``, ``test=ramp``
   * - 99
     - ``rtl/reassembly.sv:360``: ``event_status`` stuck at 1 as the load enable
       of ``status_fill``
     - None (section 3.2)
     - survives
   * - 100
     - ``rtl/reassembly.sv:538``: ``visible_down`` stuck at 0
     - A ramp whose last step lowers high from owed credit stays busy until the
       next tick.
     - ``check_lowering_ends``, ``test=config``
   * - 101
     - ``rtl/reassembly.sv:847``, flow 22: ``state[f] == RUN`` stuck at 1 in
       ``underrun_hot``
     - ``UNDERRUNS`` counts one more when the disabling of flow 22's egress meets
       the serve of its last cell (section 4).
     - ``check_disable_meets_serve``, ``test=config``
   * - 109
     - ``rtl/reassembly.sv:794``: ``store_here & !serve_here`` inverted as the
       condition that loads ``fill_nonzero``
     - A flow in Run with no cell stored is served. This needs Run with an empty
       region, which ``start_level`` = 0 gives.
     - ``check_empty_run``, ``test=config``

The new checks are these:

- ``check_two_slots`` sends three cells on every flow with no fabric credit. Each
  flow must show two stored cells, ``INGRESS_DROPS`` must count 32, and a grant
  of two must release exactly the first two cells of each flow, in order.
- ``check_move_meets_cell`` covers the row "Threshold move and a cell write in one
  cycle" of section 6.2 of the interface specification. Flows 20 to 23 each
  receive and play out two cells a round, with every cell at the same offset
  from the flow's own slot, so credit is owed in every slot. Each of 16 passes
  raises high to 12 cells above the peak fill and lowers it to 6, a cell a tick,
  and then moves the offset by one cycle. In one pass every lowering meets a
  cell, with 8 or 9 cells of headroom at one of them at least. No cell may be
  dropped or lost. The same change of ``room_down``, made by hand on flows 20, 21
  and 22 in a copy of the RTL, was caught in the same pass as on flow 23.
- ``check_lowering_ends`` starts a one-step ramp that lowers high from owed
  credit, with ``RAMP_TICK`` at 1024. ``busy`` must fall within four rounds of
  ``THRESHOLDS`` showing the new high, following section 7.2 of the interface
  specification.
- ``check_empty_run`` sets ``start_level`` to 0, so the flow enters Run with an
  empty region and its allowance saturates. Three cells sent rounds apart must
  each leave once, with three underruns and no other word.
- ``check_disable_meets_serve`` covers the new row of section 6.2 for every flow
  (section 4).

Each check was seen to fail on its mutant, in a ``signoff`` run and in a local
build of the mutated netlist with ``+signoff_mutant=N``. The first error of each
run was:

::

    10   [9458.2 ns] ERROR three cells with no fabric credit: flow 14 credit 0 stored 3, expected 0 and 2
    28   [16226.0 ns] ERROR ltx: origin 1 flow 23 cell 346, expected 345 (lost cells)
    100  [17787.6 ns] ERROR flow 10: high lowered to 15 at cycle 17883, engine idle at 18899
    101  [46455.8 ns] ERROR UNDERRUNS 1 with the disabling write at 2, expected 0
    109  [7194.9 ns] ERROR ltx: word for flow 10 is not a cell of any stream (bytes 0-3 ffffffff)

3 Equivalent mutants
====================

Neither argument below is a proof. The ``signoff`` proofs of mutants 26 and 99
did not finish within their time, so both rest on reading the RTL.

3.1 Mutant 26
-------------

``slot_drain_write`` enables the write of a flow's drain count
(``drain_rounds``) in the flow's slot. It is set for a flow that enters Flush
(``ahead_entry``) or is in Flush. Stuck at 1, the count is also written in the
slots of flows in Idle, Fill and Run, with the value read a cycle earlier less
one.

The count is read only by ``ahead_flush_done``, which is qualified by the state
Flush. A flow reaches Flush only from Idle, through ``slot_entry`` in its slot,
and in that slot both designs write ``drain_initial``, since ``ahead_entry``
selects it in both. From then until the flow leaves Flush, both designs write the
same value in the same slots. Every value that the mutant writes outside Flush is
therefore replaced at the next entry before it is read, and no output can
differ. Only the drain clock gate opens more often.

3.2 Mutant 99
-------------

``status_fill`` is loaded when ``event_status`` is set, and the mutant loads it
in every cycle. The register is read only by the configuration agent, as part of
the answer word of a ``FLOW_STATUS`` read while the agent waits for the status
(``WAIT_STATUS``). In that state the answer register of the request is written
from the status word in every cycle, and the last write is in the cycle in which
``status_valid`` completes the request. The entry is then done and is not written
again.

``status_valid`` is ``event_status`` delayed by one cycle, so in that cycle
``status_fill`` holds, in both designs, the value formed in the cycle of
``event_status``. Every answer therefore carries the same fill, and no output can
differ.

4 Mutant 101
============

4.1 Rule
--------

``underrun_hot`` requires a serve, the state Run, a fill of one and no cell
stored in the same cycle. The serve (``served_hot``) follows the playout's
choice of the flow by one cycle, and the playout chooses only flows in Run. A
``FLOW_CONTROL`` write that clears the egress enable in the cycle of the choice
puts the flow in Idle at once, so the RTL sends the word and counts no underrun.
The mutant drops the test of Run for flow 22 alone (its comparator is the one
gated by bit 22 of ``served_hot`` in the mutated netlist) and counts one.
Nothing else differs, because Idle takes precedence over the return to Fill.

The interface specification left this outcome open. The word is already on its
way when the flow is disabled, and a disabled flow has no playout that could run
dry, so the rule that the RTL implements is also the one that a user expects. Section 5.4 of the
interface specification now states that a flow is served in the cycle after it
is chosen and that only a serve that finds the flow in Run counts an underrun,
and section 6.2 has the row "Disabling of egress in the cycle in which the
flow's last cell is chosen for playout": the word leaves and no underrun is
counted.

4.2 Check
---------

``check_disable_meets_serve`` runs in ``test=config`` before the overflow check.
Every flow has a region of 8 cells with ``start_level`` 1 and an egress rate of
32 bytes a round. Each flow in turn, two rounds apart, receives one cell in Fill.
At its next slot the flow enters Run with the allowance of one cell, so the
playout chooses it at a fixed phase of that round. The write that disables the
flow is sent at that slot plus an offset, which grows by one core cycle a pass
from -3 to 6. Each flow must have no word in the first pass and a word in the
last, and once it has a word it must have one in every later pass. By the rule,
the first pass with a word is the one in which the write met the choice, so in
each pass ``UNDERRUNS`` must count exactly the flows that had a word in the pass
before as well. All 32 flows met their serve at offset 2.

A first version swept flow 10 alone and was seen to fail on a hand-made copy of
the mutant that dropped the test of Run for every flow. Mutant 101 still
survived it in ``signoff``, because the mutated comparator belongs to flow 22
alone. The check therefore sweeps every flow. It adds 25 us of simulated time to
``test=config``, which now ends at 61 us, and its whole run takes 1.6 s on the
RTL.

5 Not checked
=============

``signoff run signoff/dubline_hao.toml --only gatesim -j 3`` passed 24 of 24
runs with the new check, on a synthesized netlist of the same RTL and on the
final netlist of run r06. In every ``test=config`` run the disabling write met
the serve of all 32 flows at offset 2, as on the RTL. The new draw with
``--seed`` was not run, and the mutant runs were made with three threads, not
with those of CI.

6 Release 1.4
=============

The RTL of release 1.4 changes the draw. In the function run on acb9b9e, 29
of 30 mutants were caught over all modules and 19 of 20 in control logic. The
two survivors are the equivalent mutants of section 3 under new numbers.

Mutant 25 is mutant 26 of section 3.1 (``slot_drain_write`` stuck at 1). In
1.4 the drain count is not written in the slot in which it has reached 0, and
the mutant writes it there too, with 2047. In that slot the flow leaves Flush,
unless an absolute 0 is still pending, which needs a take refused by the
return register, and ``fabric_tx`` takes a return in every cycle. The value is
therefore replaced at the next entry before it is read, as in section 3.1.

Mutant 99 is the same mutant as in section 3.2, at the same line.
