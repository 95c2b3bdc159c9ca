.. =============================================================
.. r10_hold_buffers.rst
.. Excerpt of the hold-buffer hand-off report of run r10
.. =============================================================

===================================
r10: Hold-Buffer Report (Excerpt)
===================================

The lines below are copied from ``build/dubline_hao/views/dubline_hao.hold_buffers.rpt``
of run r10, which ``make views`` writes with ``scripts/check_hold_buffers.tcl``
from ``final.odb``, here the rebuilt database of ``r10_release.rst``,
section 8 (the report of the first ``final.odb`` had the same lines). The
list of excluded masters is left out.

::

    database  build/dubline_hao/final.odb (written 2026-12-21 22:40)
    corners   ss ff, mode func, wires estimated from placement
    
    Standard cells: 92793 cells, 15452.0 um2. Excluded masters (macros, taps, fillers, decaps):
    ...
    Delay cells by master:
      master                                cells   area um2
      HB4xp67_ASAP7_75t_L                    6807     694.72
    
    Delay cells by mode and domain pair, each counted once under the worst
    hold path through it. In shift the clock pin of each tree follows clk_scan.
      mode   launch                 capture                   cells   area um2  % cells at ports
      func   clk_core               clk_core                   5083     518.77     3.36      318
      func   clk_lrx                clk_lrx                     819      83.59     0.54        0
      func   clk_ltx                clk_ltx                     614      62.66     0.41      290
      shift  clk_scan/clk_lrx       clk_scan/clk_core           270      27.56     0.18        0
      shift  clk_scan/clk_ltx       clk_scan/clk_core            14       1.43     0.01        0
      shift  clk_scan/clk_core      clk_scan/clk_ltx              7       0.71     0.00        0
      total                                                    6807     694.72     4.50
    
    Delay cells by the macro pin that their path ends on:
      macro                                                   cells   area um2  % cells
      (no macro)                                               6386     651.76     4.22
      u_cell_store.u_sram.u_macro                               250      25.52     0.17
      u_egress_control.u_reassembly.u_buffer_high.u_macro        85       8.68     0.06
      u_egress_control.u_reassembly.u_buffer_low.u_macro         58       5.92     0.04
      u_egress_control.u_playout.u_rate_table.u_macro            21       2.14     0.01
      u_pacer.u_rate_table.u_macro                                7       0.71     0.00
      total                                                    6807     694.72     4.50
    
    PASS  standard cells             92793 cells, 15452.0 um2
    PASS  delay cells found          6807 cells, 6326 on an end point's worst hold path, 190 of 481 more by search
    PASS  every cell serves a path   6516 in func, 291 in shift only
    PASS  hold buffer area           694.7 um2, 4.50% of standard-cell area, under 10.0%
    HOLD BUFFER CHECK PASS
