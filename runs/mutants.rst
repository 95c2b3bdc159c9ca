.. =============================================================
.. mutants.rst
.. Mutant survivors of the testbench
.. =============================================================

=======================
Mutant Survivors
=======================

``make mutants``, run by ``.ci/run`` on a clean clone of commit ee39141, passed its bars
with 90.0% of the mutants over all modules and 80.0% of those in control logic
caught. Seven were set aside by ``signoff``'s rule, because each changes only a
RAM's idle pins, unused reads or scan mode, and were drawn again. The same run on the
testbench of commit f42324b gave the same figures. Seven mutants survived. Each needs a better test, and none has one yet. The survivors, as
``signoff`` printed them, are listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Place and change
   * - 10
     - all
     - ``rtl/cell_store.sv:58``: bit 0 of the constant in ``stored[f] != 2'd2``
       inverted, in the cell store's write decision.
   * - 26
     - all
     - ``rtl/reassembly.sv:588``: ``slot_drain_write`` stuck at 1.
   * - 28
     - all
     - ``rtl/reassembly.sv:937``: bit 3 of ``headroom[f]`` inverted in the
       ``room_down`` test of flow 23.
   * - 99
     - control
     - ``rtl/reassembly.sv:360``: ``event_status`` stuck at 1 in the status
       read of the fill.
   * - 100
     - control
     - ``rtl/reassembly.sv:538``: ``visible_down`` stuck at 0.
   * - 101
     - control
     - ``rtl/reassembly.sv:847``: ``state[f] == RUN`` stuck at 1 in the
       underrun decision.
   * - 109
     - control
     - ``rtl/reassembly.sv:794``: the condition ``store_here & !serve_here``
       inverted in the update of ``fill_nonzero``.
