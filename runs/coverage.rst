.. =============================================================
.. coverage.rst
.. RTL coverage of the testbench and check run times
.. =============================================================

=====================
Coverage and Run Time
=====================

1 Result
========

``signoff`` measures the coverage of all twelve bench runs together on the RTL,
with a module's instances counted once. The bars are 90% of lines and 90% of
branches. The figures before and after the checks added for the mutant survivors
(``runs/mutants.rst``) are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of 1e3f180
     - Testbench with the new checks
   * - Lines
     - 99.66%, 1159 of 1163
     - 99.66%, 1159 of 1163
   * - Branches
     - 98.84%, 426 of 431
     - 99.30%, 428 of 431
   * - Check time
     - 332 s, ``-j 4``
     - 95 s, ``-j 3``

The new figures come from ``make coverage``, which runs
``signoff run signoff/dubline_hao.toml -j $(THREADS) --only coverage``, here with
three threads on the working tree. The two branches gained are the saturation of
the playout allowance (``rtl/playout.sv:166``), reached by the flow that waits in
Run with an empty region, and the compare of a waiting lowering of high against
its target (``rtl/reassembly.sv:505``).

2 Not covered
=============

The lines and branches that no run reaches all saturate the owed credit of a
flow at 255 cells:

::

    rtl/reassembly.sv:664   if (!slot_owed_sum[9] & (slot_owed_sum[8:0] > OWED_MAX)) begin
    rtl/reassembly.sv:672   if (!slot_owed_sum_served[9] & (slot_owed_sum_served[8:0] > OWED_MAX)) begin
    rtl/reassembly.sv:835   assign owed_served = (owed[f] == OWED_MAX) ? OWED_MAX : owed[f] + 9'd1;

Owed credit plus the fill never exceeds ``high``, which is at most ``size`` and
so at most 255. The owed credit is also returned in every slot without a move,
and the playout serves at most one cell a cycle, so it stays near the cells
served in one round. These guards are not excluded, since the bars are met
without an exclusion.

3 Run time
==========

3.1 Where the time went
-----------------------

Each of the bench, coverage and mutants checks builds the testbench with
Verilator, and the build took most of each check. All twelve tests were called
from one initial process. Verilator inlines every task into the process that
calls it, so that process became a single C++ coroutine of about 127,000 lines,
and its file alone took 4 minutes 29 seconds to compile at ``-O1``, as
``signoff`` compiles it. The twelve runs simulate in 7 to 11 seconds together,
depending on the load.

Each test now runs in a process of its own, and the configuration test in three
chained processes. This change alone left every run's checks and cycle count as
they were. The largest file is now 3.0 MB, and the whole build takes 73 seconds
with three compile jobs, 35 of them for that file. The ``ci`` target also runs
bench, mutants and coverage in one ``signoff`` invocation (``make function``),
which builds and runs the three checks side by side.

3.2 Figures
-----------

The check times that ``signoff`` printed before and after are compared below.
The times before come from the last runs on commit 5f1e4a6, in which bench and
mutants ran at the same time.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench, alone
     - 383 s, ``-j 4``
     - 79 s, ``-j 3``
   * - coverage, alone
     - 332 s, ``-j 4``
     - 95 s, ``-j 3``
   * - mutants
     - 719 s, ``-j 6``
     - 535 s, ``-j 3``, in ``make function``
   * - ``make function``, all five checks, wall time
     - 
     - 537 s, ``-j 3``

In the ``make function`` run the coverage build was done after 71 s, the bench
build after 117 s and the mutated netlist's bench build after 183 s. The
remaining six minutes were the mutant runs and ``signoff``'s proofs. The run
used 24.8 CPU-minutes, so with the eight threads of CI it is expected to take
about five minutes, and ``make ci`` about 13 minutes with the flow through
placement. Neither figure was measured at eight threads.
