.. =============================================================
.. r03_pipelined_rtl.rst
.. Placement after the RTL timing changes
.. =============================================================

====================================
r03: Placement After the RTL Changes
====================================

The paths of r02 were removed in the RTL. In the ingress units the packer now
decides one stage ahead that a cell will complete, and registers that decision,
so the pacer's release arbiter no longer waits on the packer's count. The line
receive FIFO hands the packer a one-hot flow, the packer registers its byte mask
and new count in the read stage, and ``ingress_drop`` leaves the cell store from
a register. In the egress units the fill loop keeps each flow's room to ``high``
as a counter of its own, so the store decision compares with constants; the
slot selects come from registered one-hot copies, one for each group of users;
the ramp forms its reach tests and steps in the issue cycle; and the
configuration agent decodes an address when the request is queued.

The run took a copy of the working tree in which the ingress changes were
complete and the egress changes were nearly so (``make report THREADS=8
BUILD_DIR=build/r03``), with the repair margin raised from 20 to 40 ps so that
repair does not stop just above zero::

    final | 0 | 863 | 199 | 0 | 34 | +0.1% | 40.161 | -15960.0 | 0.0 | 0 | u_pacer.g_flow\[5\].fabric_nonzero$_SDFFE_PP0P_/D

The final RTL was run again as r04.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - clk_core setup WNS at SS
     - -123.0 ps
     - +34.7 ps
   * - Setup TNS
     - -313,717 ps
     - 0
   * - Hold WNS at FF (not repaired before the tree)
     - -19.8 ps
     - -19.8 ps
   * - Synthesized cells
     - 75,424
     - 82,470
   * - Placed cells
     - 75,031
     - 82,986
   * - Cell area
     - 12,715 um2
     - 13,812 um2
   * - SLVT share of cells
     - 2.2%
     - 1.0%

Not run: hold repair, clock tree, routing, sign-off.
