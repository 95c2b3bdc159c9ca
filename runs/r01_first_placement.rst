.. =============================================================
.. r01_first_placement.rst
.. First synthesis and placement of the full RTL
.. =============================================================

===============================
r01: First Synthesis and Placement
===============================

The full RTL at ``RAMP_ENGINES`` = 8 (commit 8a5a049, with the flow and
constraints later committed as 4a35a64) was synthesized and placed with
``make report THREADS=8``. Synthesis counted 80,186 cells (17,200 um2 with the
macros), of which 20,608 are flops and 320 clock gates.

Placement repair stopped with most endpoints still failing, because its worst
endpoint could not be repaired::

    [INFO RSZ-0094] Found 10833 endpoints with setup violations.
        final |  0 | 1552 | 307 | 5 | 99 | +0.2% | -353.648 | -189216.4 | -958371.9 | 10170 | u_core_reset_lrx.stage_1$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from the core reset synchronizer to the first stage of its
synchronizer in ``clk_lrx``. ``func.sdc`` bounded the crossings from ``clk_lrx``,
``clk_ltx`` and into ``clk_ltx`` but not from ``clk_core`` into ``clk_lrx``, so the
path was timed between unrelated edges of the two clocks::

    Startpoint: u_reset_core.stage_2$_DFF_PN0_ (clocked by clk_core)
    Endpoint:   u_core_reset_lrx.stage_1$_DFF_P_ (clocked by clk_lrx)
    -352.3   slack (VIOLATED)

The next groups of paths, with ideal clocks at SS, were the reassembly fill loop
and its neighbours (-261 to -271 ps), the cell store and packer into the pacer
(-222 ps) and the packer's residue write-back (-206 ps).

The fix was a bound on the core reset crossing into ``clk_lrx`` like the other
crossings (commit 512ac5e). Because 80,186 cells is far above the estimate of
about 50,000, ``RAMP_ENGINES`` was set to 4, the end of the legal range nearest
that estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - clk_core setup WNS at SS
     - -271.0 ps
   * - Worst setup slack, all groups
     - -352.3 ps
   * - Setup TNS
     - -956,150 ps
   * - Hold WNS at FF (not repaired before the tree)
     - -20.2 ps
   * - Placed cells, utilization
     - 79,604, 52.4%

Not run: hold repair, clock tree, routing, sign-off checks other than the
constraint checks of ``signoff --early``.
