.. =============================================================
.. gate_sim.rst
.. Scan shift and four-state runs on the netlist
.. =============================================================

===============================================
Gate-Level Scan Shift and Four-State Reset Runs
===============================================

Both simulations were run on the netlist that the stitch stage writes after
the clock tree (``build/dubline_hao/6_2_stitch.v``), built from the working
tree on commit 5f1e4a6 with four ramp engines. The routed ``final.v`` did not
exist yet, so hold buffers and the repair after routing are not in these runs.
The netlist holds 20,650 scan flops, 42 plain synchronizer flops, 6 reset
synchronizer flops with asynchronous reset, 292 ICGx4 clock gates, 5,988 tap
cells and the nine macros.

The kit ships Verilog only for its RVT cells, and the netlist uses LVT and
SLVT. ``tb/gate/cell_models.tcl`` therefore writes behavioural models of every
cell from the TT Liberty of each flavour with Yosys ``read_liberty``. Liberty
gives the clock gates no function, so each gets the latch of
``rtl/models/ICGx1_ASAP7_75t_R.sv``. The macros use the models in
``rtl/models``, whose arrays start unknown under Icarus. Every simulation is
zero-delay.

Scan shift
----------

``make scan-shift`` (``scripts/scan_shift.sh``) reads the chain list
``reports/scan_chains.tsv`` and builds the netlist with Verilator. In shift mode
(``test_mode`` and ``scan_en`` high, resets inactive) one 200 MHz clock drives
all three clock pins. Every ``scan_in`` bit takes its own pseudo-random stream
for the longest chain plus 256 cycles, 1,620 cycles in all. For each chain the
testbench searches every delay and polarity at which ``scan_out`` repeats its
input for at least 64 cycles. A chain passes when exactly one delay is found,
that delay equals the number of flops in the chain list, and the data comes
out inverted exactly when that number is odd. The results are given below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Measured
     - Inverted
   * - 0, 4, 9
     - clk_core
     - 1,319
     - 1,319
     - yes
   * - 1 to 3, 5 to 8, 10 to 13
     - clk_core
     - 1,320
     - 1,320
     - no
   * - 14
     - clk_lrx
     - 1,364
     - 1,364
     - no
   * - 15
     - clk_ltx
     - 809
     - 809
     - yes

The last lines of the run::

    shifted 1620 cycles at 200 MHz, longest chain 1364
    SCAN_SHIFT PASS 0 of 16 chains failed
    SCAN SHIFT PASS

The same netlist also passed with ``SCAN_SIMULATOR=icarus``, in which an
unknown at ``scan_out`` counts as a mismatch.

Four-state reset
----------------

``make four-state`` (``scripts/four_state.sh``) runs the netlist in Icarus.
All three resets are asserted from time zero for 40 line cycles while the
clocks run at their functional periods (941 ps and 2,222 ps, the line clocks
offset from the core clock). ``test_mode`` and ``scan_en`` are low, both valid
inputs are low, ``ltx_tready`` is high, and the data buses and ``scan_in`` are
driven unknown. The resets are released together and 600 core cycles follow.
Each control output is sampled in the middle of every cycle of its own clock
from the eighth line cycle of the reset onwards.

The control outputs were chosen as follows. ``ltx_tvalid`` and ``fab_tx_valid``
qualify their transfers and have no back-pressure or hold-off that could
excuse an unknown. ``ltx_tkeep`` is specified as all ones with ``ltx_tvalid``
and zero otherwise, so it is defined in every cycle. The fabric header fields
``type`` and ``credit_valid`` (cell bits 319:318 and 312) qualify a cell and its
credit return and are checked while ``fab_tx_valid`` is high. The data buses
(``ltx_tdata``, ``ltx_tdest``, the rest of ``fab_tx_cell``) are meaningful only
behind their valid and are not checked. ``scan_out`` carries scan data and is
not used in functional mode.

Before the resets are released the testbench reads word 0 of its own instance
of each macro model and fails unless the word is unknown, so an SRAM model
that starts at zero cannot hide an unknown from unwritten memory. The results
on the stitched netlist are given below.

========================  =======  =======
Output                    Samples  Unknown
========================  =======  =======
ltx_tvalid                286      0
ltx_tkeep                 286      0
fab_tx_valid              675      0
fab_tx_cell type          0        0
fab_tx_cell credit_valid  0        0
========================  =======  =======

With the inputs idle no fabric cell is sent, so the two header fields were
never sampled. The RTL (``make four-state-rtl``) and the synthesized netlist
``1_synth.v`` gave the same figures.

Failing cases
-------------

Each check was run on bad inputs, made as copies in the build folder, and
failed as shown below.

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - Result
   * - ``1_synth.v`` with the flow's chain list
     - no chains, ``scan_out`` tied low
     - ``SCAN_SHIFT FAIL 16 of 16 chains failed``, no delay found on any chain
   * - ``6_2_stitch.v``, SI cut
     - SI of ``u_packer.g_bank[30].count[1]`` (chain 7, position 660) left open
     - chain 7 ``none``, ``SCAN_SHIFT FAIL 1 of 16 chains failed``
   * - ``6_2_stitch.v``, SI swapped
     - SI nets of chain 5 position 700 and chain 12 position 700 exchanged
     - chains 5 and 12 ``none``, ``SCAN_SHIFT FAIL 2 of 16 chains failed``
   * - Chain list short by one
     - last row of chain 15 removed
     - ``15 clk_ltx 808 809 yes FAIL``
   * - Chain list malformed
     - position 300 of chain 5 removed, or given ``clk_lrx``
     - ``chain 5 has a gap in its positions``, ``chain 5 spans two domains``
   * - ``6_2_stitch.v``, unknown on a control driver
     - D of ``u_line_tx.ltx_tkeep[0]`` left open. Synthesis merged this flop
       with the one for ``ltx_tvalid``.
     - ``ltx_tvalid 286 286 18.906``, ``FOUR_STATE FAIL 2 failures``
   * - SRAM model starting at zero
     - copy of the 64x256 model with every word cleared at time zero, run on
       the RTL
     - ``FAIL an SRAM model reads known data before any write``

A malformed chain list is rejected before the build. The SRAM case was run by
hand with ``iverilog``, since the scripts always load ``rtl/models``.

Run times
---------

Run times on two threads are given below.

==========================================  ==========  ========
Run                                         Build (s)   Run (s)
==========================================  ==========  ========
Scan shift, Verilator, ``6_2_stitch.v``     145 to 168  below 1
Scan shift, Icarus, ``6_2_stitch.v``        13          266
Four-state, Icarus, ``6_2_stitch.v``        14          20
Four-state, Icarus, ``1_synth.v``           10          8
Four-state, Icarus, RTL                     below 1     1
==========================================  ==========  ========

Not covered
-----------

- ``final.v``: the runs must be repeated on it once routing writes it, with
  ``make scan-shift four-state``.
- Timing: every run is zero-delay, so hold on the shift paths is left to the
  sign-off run in mode shift.
- Capture: only shift is simulated. A capture cycle with ``scan_en`` low is
  not.
- Verilator is two-state, so an unknown on a chain shows only in the Icarus
  run.
- An unknown clock-gate enable gives an unknown gated clock, and the flop
  models take an edge from 0 to X as a rising edge and capture their input,
  which is optimistic.
- The fabric header fields were never sampled, as no cell left the block.
- That each chain stays in one domain is taken from the chain list. In shift
  one clock drives all three domains, so the simulation cannot see a chain
  that crosses them.
