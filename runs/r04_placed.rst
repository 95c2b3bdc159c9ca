.. =============================================================
.. r04_placed.rst
.. Placement of the committed RTL with setup met
.. =============================================================

================================
r04: Placed With Setup Met at SS
================================

The RTL of commit 79024ff was taken through placement with ``make report
THREADS=8`` (commit 8fc69d8 for the flow). Synthesis counted 79,631 cells
(17,300 um2 with the macros). The floorplan sized the core from the scan-flop
area and a growth of 1.15 to 157.68 x 237.60 um, 1.51 times as high as wide and
planned at 55.9%. Repair met its 40 ps margin::

    final | 0 | 699 | 355 | 1 | 81 | +0.2% | 40.091 | -15960.0 | 0.0 | 0 | u_pacer.g_flow\[20\].fabric_nonzero$_SDFFE_PP0P_/D

The report, with ideal clocks, 30 ps setup uncertainty and 5% derate::

    group        corner check    WNS (ps)     TNS (ps)    failing
    clk_core     ss     setup        34.8          0.0          0
    clk_lrx      ss     setup      1063.3          0.0          0
    clk_ltx      ss     setup       807.1          0.0          0
    clk_core     ff     hold        -20.4      -6393.5        454

Hold at FF is left for repair after the clock tree, where the macro clock offset
and the real insertion delays decide it. The floorplan check
(``scripts/check_floorplan.tcl``) passed every item but the scan chains, which
are not stitched yet and are reported as open. It was seen to fail on a bad
input: with a settings copy that set ``FLOOR_UTILIZATION = 50`` it printed
``FAIL utilization setting`` and exited non-zero. The placed-cell count is 80,524
at four engines, the low end of the legal range, against the estimate of about
50,000. ``signoff --early`` on the placed database is given in the README.

.. image:: r04_placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - clk_core setup WNS at SS
     - +34.7 ps
     - +34.8 ps
   * - Hold WNS at FF
     - -19.8 ps
     - -20.4 ps
   * - Global placement overflow
     - 
     - 13 tiles (0.01%)
   * - Placed cells
     - 82,986
     - 80,524
   * - Cell area
     - 13,812 um2
     - 13,618 um2
   * - Utilization
     - 52.4%
     - 52.2%
   * - SLVT share of cells
     - 1.0%
     - 0.8%

Stage times on 8 threads: synthesis 115 s, floorplan 22 s, power grid 105 s,
scan swap 13 s, global placement 109 s, placement and repair 300 s.

Not run: hold repair, clock tree, scan stitching, routing, sign-off checks
other than those of ``signoff --early``.
