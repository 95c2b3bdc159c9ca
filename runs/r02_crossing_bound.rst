.. =============================================================
.. r02_crossing_bound.rst
.. Placement with four engines and every crossing bounded
.. =============================================================

========================================
r02: Four Engines, Every Crossing Bounded
========================================

The RTL with ``RAMP_ENGINES`` = 4 and the bounded core reset crossing (commit
512ac5e) was synthesized and placed with ``make report THREADS=8
BUILD_DIR=build/e4``. Synthesis counted 75,424 cells (16,556 um2 with the
macros). With no unrepairable endpoint in the way, repair ran its full course::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |   StTNS   |   EnTNS    | Viol
      0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -562.797 | -444681.5 | -1431775.8 | 10471
   final |       0 |    2266 |      470 |     12 | 182 | +0.3% | -114.557 |  -86335.9 |  -290034.2 |  8237

The paths that remain are in the RTL's structure rather than in sizing. The worst
group starts at the packer's residue count and ends at the pacer's pacing
credit, because the release arbiter waits for the packer's decision to write in
the same cycle::

    -123.0 u_packer.residue_count_read -> u_pacer.pacing_credit        (192 endpoints)
    -115.0 u_flow_round.slot_hot -> u_playout.committed                 (5)
    -113.7 u_reassembly.fill -> u_reassembly.fill                       (127)
    -109.2 u_fabric_rx.port_cell -> u_reassembly.write_pointer          (249)
    -107.5 u_ramp.operand_out_step -> u_ramp.playout_rate_data          (32)
    -106.7 u_packer.cell_flow -> u_config.counters                      (7)
    -102.5 u_line_rx.word_last_byte -> u_pacer.fabric_credit            (255)
     -87.4 u_packer.residue_count_read -> u_packer.g_bank               (5,866)

The fix is in the RTL of each unit: the packer's completion decision a cycle
earlier, next-slot selects registered ahead of the slot, registered pulses
between units and the fill loop's operands taken from registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - clk_core setup WNS at SS
     - -271.0 ps
     - -123.0 ps
   * - Setup TNS
     - -956,150 ps
     - -313,717 ps
   * - Failing endpoints at SS
     - 9,659
     - 7,587
   * - Hold WNS at FF (not repaired before the tree)
     - -20.2 ps
     - -19.8 ps
   * - Synthesized cells
     - 80,186
     - 75,424
   * - Placed cells
     - 79,604
     - 75,031
   * - Utilization
     - 52.4%
     - 52.3%
   * - SLVT share of cells
     - 1.9%
     - 2.2%

Not run: hold repair, clock tree, routing, sign-off.
