.. =============================================================
.. r05_clock_tree.rst
.. Clock trees, SRAM clock offset and repair after the tree
.. =============================================================

=====================================
r05: Clock Trees and Repair at SS, FF
=====================================

The placed block of r04 was rebuilt with scan_en left free in the flow
(commit 338cbe8), so that its 20,942 loads got a buffer tree and the shift
paths got hold repair. Clock trees were then built with ``make cts`` in three
attempts, each judged by the register clock arrivals at SS and FF on placement
parasitics (``report_clock_skew`` counts the clock gates' own pins and reads
too high).

The first attempt kept the RTL's ICGx1 gates in RVT and left the memories on the
root net. clk_core reached its registers between 446 and 1,486 ps at SS::

    446.44         network latency u_egress_control.u_reassembly.write_payload[176]$_DFF_P_/CLK
           1486.54 network latency u_egress_control.u_playout.flow[8].bytes_register[12]$_DFF_P_/CLK

The root net carried the pin's BUFx2 driver, eight 25 fF macro clock pins and a
long wire to the tree's root, and each gated branch started from a gate of x1
drive. Sizing the gates to ICGx4 in LVT and joining each memory to the net one
buffer above its registers' leaf brought clk_core to 353 to 475 ps. The late
registers were those that shared a net with the memories, whose pins slowed it.

The third attempt put a BUFx12f at each clock pin and gave each memory a buffer
of its own, fed two levels above the leaf that clocks most of its input
registers. In LVT, clk_core spanned 309 to 376 ps, over the 350 ps limit. The
same tree in SLVT was kept:

.. list-table::
   :header-rows: 1

   * - Clock
     - LVT tree at SS (min / mean / max)
     - SLVT tree at SS
     - SLVT tree at FF
   * - clk_core
     - 309 / 335 / 376 ps
     - 255 / 288 / 321 ps
     - 177 / 201 / 232 ps
   * - clk_lrx
     - 169 / 178 / 193 ps
     - 144 / 154 / 169 ps
     - 94 / 100 / 112 ps
   * - clk_ltx
     - 153 / 185 / 210 ps
     - 135 / 160 / 180 ps
     - 88 / 105 / 121 ps

The figures include the memories' clock pins. The egress FIFO's read clocks are
fed from the root of clk_ltx, whose tree is two levels deep, and arrive last in
that domain because of their wire.

Scan stitching cut 16 chains of 809 to 1,364 flops (14 in clk_core, one in each
line domain). Repair after the tree read func.sdc again with the built tree,
then shift.sdc for hold between the three trees under the test clock::

    [INFO RSZ-0046] Found 7077 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5786 hold buffers.
    (shift) [INFO RSZ-0046] Found 74 endpoints with hold violations.
    (shift) [INFO RSZ-0032] Inserted 70 hold buffers.

The report of ``6_3_cts_repair`` (propagated clocks, placement parasitics)::

    clk_core     ss     setup        20.0          0.0          0
    all          ff     hold         14.7          0.0          0
    placed cells                  89367
    cell area                   15009.3 um2
    utilization                    55.9 %
    SLVT share of cells             3.2 %
    hold buffers                   5856
    hold buffer area                4.0 %

Not checked here: extracted parasitics, shift-mode setup and the ports' hold in
shift, which the full sign-off run covers.
