.. =============================================================
.. design_review.rst
.. Review of the architecture plan
.. =============================================================

======================================
Dubline-HAO Design Review
======================================

The architecture plan was reviewed against the requirements by working concrete
cases through it step by step and recomputing its budgets, and only faults shown
by a failing case were kept. Findings R1 to R11 came from that review, and C1 to
C6 from working the plan's own cases further. R12 and R13 came from working the
closure plan, written after the first routed run, against the same budgets.
E1 to E3 came from the same review of the plan of release 1.1 (ECO 1), which
changes the tick floor and adds a ``done`` flag per engine on the routed
database of release 1.0. S1 to S5 came from the same review of the plan of
release 1.2, a new base layout with ECO 1 folded into the RTL, spare cells for
changes made in metal alone, and detailed routing within the machine's memory.
H1 to H7 came from the same review of the plan of release 1.3, a ``hold`` bit
per ramp engine made in metal alone with release 1.2's spare cells (ECO 2).

1 Findings
==========

Each finding is listed below with its severity, the fix now in the design or the
reason for none, and what covers it. Testbench runs are named by their
``+test=NAME`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With every port registered, a word taken at edge n reaches the output
       logic at edge n+1, so it is sent twice or lost. The only compliant
       registered form offers a word every other cycle, 225 M words/s against
       450 M.
     - serious
     - ``ltx_tready`` drives the output and skid register enables through a
       buffer tree (about 1,160 ps), and the lane read path offers a word in
       every clk_ltx cycle.
     - workload (``ltx_tready`` high, 1000 words per kcycle), random_ready
       (every word once)
   * - R2
     - A flow at one word per line cycle completes a cell every 2.36 core
       cycles. With credit only at its slot, a cell waits up to 31 cycles while
       about 13 more complete, and the third finds no slot. A clk_lrx 20 ppm
       fast reaches this within 0.2 ms.
     - serious
     - Credit is granted at the slot for the coming round and carried up to
       ceil(rate) + 2 cells. The ingress rate exceeds the line rate by the clock
       tolerance, and paced cells go first at ``fabric_tx``.
     - ppm (clk_lrx at +20 and -20 ppm, flows starting at every slot phase, no
       third slot needed)
   * - R3
     - Flow 3 has high 12, fill 6 and six credits at the far end. A step lowers
       high to 11, the six cells arrive back to back, and the fill reaches 12.
       A cell in the cycle of the threshold write adds one more.
     - serious
     - High falls only by withholding returned credit, one cell per credit, and
       a threshold write takes effect in the fill loop's cycle.
     - ramp (ramp-down with all credit at the far end returned in one burst,
       fill never above high)
   * - R4
     - Eight flows with both slots full release in slots 0 to 7. If releases go
       first, the packer waits 16 cycles while 6.8 words arrive into four
       entries, and a disabled flow stalls it the same way. The 3-bit pointers
       then corrupt every flow.
     - serious
     - Packer writes always take the cell store port and release reads wait. A
       completed cell with no free slot, or of a disabled flow, is dropped and
       counted, so the packer never stalls.
     - collision (releases against packer writes, a disabled flow in the line
       stream, FIFO never above four words)
   * - R5
     - A 64-cell burst blocks playout reads for 60.2 ns (27.1 line cycles)
       while the egress FIFO is near empty at full load, so 13 to 27 mapper
       slots go empty and are never made up.
     - serious
     - After any reset that reaches the egress FIFO, ``ltx_tvalid`` stays low
       until the FIFO has held 32 words. The allowance is carried across a
       stall.
     - workload (full line load with a 64-cell burst, 1000 words per kcycle),
       burst
   * - R6
     - Holding the egress FIFO's core side in reset stalls the playout while
       cells keep arriving, so a region is at high within 0.28 us. Afterwards
       the flow underflows or stays at high.
     - serious
     - During ``rst_ltx_n`` the core side accepts and discards the playout's
       words, so fills and credit stay in step. The FIFO restarts empty and the
       lead applies again.
     - reset_ltx (every fill within its thresholds through and after the reset)
   * - R7
     - A word is on the ``ltx_`` pins with ``ltx_tready`` low when
       ``rst_core_n`` asserts, and clearing the output register drops
       ``ltx_tvalid`` without a transfer.
     - minor
     - A core reset clears only the FIFO's read side. The word on the pins
       stays until taken, at most one more follows from the skid register, and
       then ``ltx_tvalid`` falls.
     - reset_core (AXI4-Stream assertion on ``ltx_``, ``ltx_tready`` low at the
       reset)
   * - R8
     - The locked size of 100,000 cells passes a synthesis of up to 150,000
       cells, three times the estimate.
     - reported serious, not taken
     - None. The locked value is a ceiling on the synthesized netlist, twice the
       estimate because synthesis settings alone move the count by half. The
       size of about 50,000 placed cells is met through ``RAMP_ENGINES``.
     - placed-cell figure in the README target table
   * - R9
     - An ``ltx_`` output flop 30 ps early with a BUFx2 into 11 fF reaches the
       pin 25 ps too soon at FF for the 40 ps owed plus 10 ps of uncertainty.
       ``fab_tx_`` misses by about 13 ps.
     - minor
     - An output may carry a delay cell between its flop and its pin.
     - whole sign-off run (timing)
   * - R10
     - The sign-off run adds 6, 4 and 2 mW to the macros' Liberty power of about
       37 mW, so it sees about 65 mW of macros where the grid was sized for 28.
     - minor
     - The straps are sized for about 65 mW of macros, with the register files
       as the worst points. The limit is unchanged.
     - static IR drop in the sign-off run
   * - R11
     - Four 28 um egress lanes stacked are 112 um against a 105 um half, so the
       column runs into the line receive pins.
     - minor
     - Two columns of two, with their backs abutted.
     - floorplan check in CI
   * - C1
     - With 32 equal flows at full load, each allowance grows about 12.3 bytes
       a round. Words of one flow that never cross a cell boundary then make at
       least 32 short words a round against 13.6 line words, so egress carries
       less than half the load.
     - serious
     - The allowance is carried until it covers a whole cell, and only whole
       32-byte cells leave as words.
     - workload (32 flows at full load, bytes per flow checked)
   * - C2
     - The playout rate takes no account of the fill. A 10 Gbit/s flow in a
       16-cell region whose source runs 20 ppm fast gains 780 cells/s and fills
       the region in about 10 ms, and one 20 ppm slow empties it.
     - serious
     - The allowance is corrected by 1/4096 (244 ppm) below low and above the
       mark midway between start level and high. Playout starts at the start
       level.
     - fill_tracking
   * - C3
     - A flow has high 8, six cells held and two credits at the far end when
       ``rst_core_n`` asserts alone. Afterwards the block either grants up to
       ten, or the flow keeps two or hangs.
     - serious
     - Flush discards cells sent on old credit for ``DRAIN_CYCLES``, then an
       absolute credit replaces the far end's balance.
     - reset_core (far end still running)
   * - C4
     - A foreign reset asserted asynchronously into synchronous-reset logic
       clears flops on different edges or leaves them metastable, and a cleared
       Gray pointer is seen as a jump of several bits.
     - serious
     - A foreign reset is synchronized on both edges, and a FIFO pointer is
       cleared only after the other side has stopped.
     - reset_lrx, reset_ltx and reset_core at varied phases, and the crossings
       check of the sign-off run
   * - C5
     - The fabric sends 64 cells, one idle cycle, 64 cells, then nothing. No
       run exceeds 64 cells and the average is the line rate, yet the playout
       gets one read in 129 cycles against 54 needed, and ``ltx_tvalid`` is low
       for about 21 line cycles.
     - serious
     - The arrival bound holds over every window, at most 32 + n/2 data cells
       in any n core cycles, and the testbench asserts it.
     - burst
   * - C6
     - Ingress releases cells without fabric credit, so a far end that lowers
       high by withholding credit is overrun.
     - serious
     - Ingress counts returned fabric credit per flow and releases a cell only
       with both pacing and fabric credit.
     - credit
   * - R12
     - The three trees are matched by a difference of 30 ps. The core tree
       arrives from 238.3 to 306.0 ps at SS, so a line tree whose latest
       arrival is 336.0 ps spreads the test clock's registers over 97.7 ps at
       SS and about 85 ps at FF. With the ltx tree 30 ps early instead, the ltx
       outputs still miss hold at FF by about 9 ps.
     - serious
     - The match is a window on every arrival. Every register and macro clock
       pin of clk_scan arrives inside one 80 ps window at SS and at FF, which
       puts the line trees inside about 226 to 318 ps at SS. The line trees are
       raised to the core tree's middle by buffers at their roots.
     - clock-tree check in shift (``make check-clock-tree``) on the rebuilt
       block, and shift hold and output hold at FF in the whole sign-off run
   * - R13
     - The grid is sized from the block's average current, about 5 uA/um2,
       but a rate table draws 7.85 mW (47.9 uA/um2) and an egress lane 6.20 mW
       (37.8 uA/um2). Through 0.12 um M5 straps at 4.32 um fed from M6 straps
       10.8 um apart, the M5 span alone drops 11.6 mV at a rate table, over
       half of the 21 mV allowed.
     - serious
     - Each macro grid is sized from its own macro's current, with M5 and M6
       straps at 2.16 um over each register file and straps of its own up to
       M9.
     - ``signoff run --only ir`` before routing, and ir in the whole sign-off
       run
   * - E1
     - The routing of a placement ECO on the routed block, with guides for 24
       nets only, took 5.8 minutes of pin access and two passes of 44.7 and
       48.9 minutes on 14 threads, ended them with 1,050 and 1,041 markers
       (spacing on M1 and M2) and peaked at 46.8 GB, because each pass visits
       every tile of the die and loads its wires. ECO 1 changes several
       hundred nets, so its routing would not fit the 48 GB machine.
     - serious
     - The changed nets are routed in a window: a scratch design of the
       changed cells' box with a margin, in which every other wire is held as
       fixed special wiring, and the new wires are copied back by net name
       (``eco/window_route.tcl``). The method is proved on the 24 nets first.
       Limits: no router marker, 2 hours, 40 GB resident, 14 threads.
     - the window-route trial on the 24 nets and the ECO's run record (time,
       resident peak, markers, nets outside the ECO whose wiring changed), and
       routing, drc and lvs in the ECO's whole sign-off run
   * - E2
     - Engine 0 ramps, a second start is rejected, and the controller clears
       ``rejected`` with a write of bit 0 clear, as release 1.0 specifies. If
       the ramp ends before that write and the write also clears ``done``,
       the next read gives ``busy``, ``rejected`` and ``done`` at 0, as before
       any ramp, and the completion is lost.
     - serious
     - ``done`` is cleared only by an accepted start, by a write with bit 2 set
       and by a core reset. A write with bit 2 clear leaves it, and a write
       with bit 2 set in the cycle of the fall of ``busy`` leaves it at 1.
     - config (a write of 0 after the fall that follows a rejected start, a
       write of 4 after the fall, and writes of bit 2 one cycle before, in and
       one cycle after the cycle of the fall)
   * - E3
     - The ramp run writes ``RAMP_TICK`` 64 and allows at most
       (16 + 2) x 64 + 600 = 1,752 cycles for a 16-step ramp, which needs at
       least 15 x 256 = 3,840 under the new floor. The conflict item's ten
       ticks of 200 cycles and the ``RAMP_TICK`` 1 item, bounded with the
       model's floor of 64, fail the same way.
     - serious
     - The patch of the testbench and model moves the model's floor to 256 and
       every tick value below 256 that the testbench writes or waits on to
       256, with each timing check recomputed and kept. The runs stay within
       their time budget (config 6.5 s, ramp 7.0 s).
     - bench, gatesim, mutants and coverage in the ECO's whole sign-off run
       (``signoff/dubline_hao_eco1.toml``)
   * - S1
     - Release 1.0 measures 57.1% against the floorplan check's ceiling of
       57.5% and plans 56.24% against 56 plus or minus 0.5. About 120 spare
       clusters of 1.50 um2 (1.75 um2 at the sizes the flow uses) add 180 to
       210 um2, 0.48 to 0.56 points, so the measured figure lands at 57.6 to
       57.7% and the planned one at 56.6 to 56.8%, and both fail. The folded
       RTL adds 194 synthesized cells. The die is 39,191 um2 against 39,200,
       and a pair of rows adds 350 um2, so it cannot grow.
     - serious
     - All spares take at most 70 um2 (``SPARE_MAX_AREA``), sized from the
       kit's LEF: logic clusters on a 26.4 um tile grid and in the channels
       and strips, and flops only in the tiles of the control units.
     - floorplan check (measured and planned utilization) in CI and on the
       final database
   * - S2
     - In r13 ECO 1's ``engine_done[1]``, on an ungated leaf and in chain 3,
       missed hold at FF by 1.5 ps from QN to the next flop's SI, and a delay
       cell fixed it. With every spare flop on a leaf and a chain and kept from
       buffering together with its nets, repair could place no delay cell on
       such a link, whose SI net is also a functional flop's QN net.
     - serious
     - Only the spare gates, delay and tie cells and their tie nets are
       untouchable. The spare flops stay touchable too, since do-not-touch also
       bars the tree builder, stitching and hold repair from their pins; FIRM
       placement holds them. Chain nets stay open to repair, and the spare
       check lists the hold slack of each spare chain link at FF.
     - the spare check's chain-link hold list (``make check-spares``), and hold
       at FF in both modes in the whole sign-off run
   * - S3
     - ECO 1's ``done[2]`` held +9.6 ps at FF on its engine's own leaf and
       needed a delay cell in place of filler. In a metal-only change the fill
       is frozen, so a spare flop on a leaf 10 ps later than its new fan-in's
       would sit near -0.4 ps at FF with no delay cell to add.
     - serious
     - Each state cluster carries two HB1xp67 delay cells beside its two flops,
       and each spare flop is a sink of the ungated leaf that clocks the
       neighbouring unit's state registers. The spare check reports each spare
       flop's clock arrival against its neighbours' at FF.
     - the spare check's clock offsets on the final database, and the first
       metal-only change on this base
   * - S4
     - A register on the centre line of the reassembly channel is about 25 um
       from the nearest row outside it and 85 um along the channel, and the
       line transmit strip is 25 um or more from any spare, if channels and
       strips hold none.
     - minor
     - A logic cluster in the rows of each channel and strip, clear of the pin
       keep-outs. The spare check and the run record give the largest distance
       from a standard cell to a cluster in each region.
     - the spare check's coverage figure, and the run record's largest
       distance per region
   * - S5
     - The structure check would see about 700 spare gates with constant, open
       outputs. Listing that as a fault of the command in the pending list
       leaves the verdict SIGNOFF OPEN, not PASS, while the check already takes
       an allow list of constant nets, each with a reason.
     - minor
     - Constant spare nets that the structure check reports go on its allow
       list by the instance prefix ``spare_``, with the reason. A pending row
       against the command is kept for a fault of the command alone, and the
       README says that the release is not signed off while any row is open.
     - structure in the whole sign-off run
   * - H1
     - The engine's read select registers are loaded for writes too and keep
       their value into the next request. With ``hold`` ORed under
       ``engine_read_hot`` and ``engine_read_field[0]`` alone, a write that
       releases a held engine is answered 0x8, a read of ``RAMP_TICK`` right
       after a read of the held engine answers 0x408, and a term at one entry's
       D pin without that entry's load select sets bit 3 of another entry's
       waiting answer.
     - serious
     - The term enters the engine read data's bit 3 where the answer cone
       takes it beside the complement of ``WAIT_ENGINE`` and ``wait_read``,
       found by function (pin A1 of the OA211 that feeds every entry's data
       register), and equiv proves it.
     - the bench's read-back items in ``+test=config`` and the hand mutant
       ``hold_read_unqualified``; equiv in the ECO's sign-off run
   * - H2
     - The pending tick's clear and keep are one product, so no clear net
       exists to gate, and gating only the begin-step loses the kept tick that
       the first plan promised.
     - serious
     - The function is one RTL term: the run state goes to the request state
       on ``tick_pending & !hold``, and a held engine drops its pending tick.
       The metal change gates the D pin of ``engine_state[e][0]`` with
       not (run and hold), or, where the netlist holds the step's begin
       condition in both polarities and only the state bits read it, that
       condition's loads, each chosen and checked by simulation.
     - the bench's mid-ramp hold and release items, the hand mutant
       ``hold_no_stop``, and equiv in the ECO's sign-off run
   * - H3
     - Counted from register pins in either polarity, the change needs about
       79 gates against the 30 to 40 that the spares were sized for, and the
       ramp and configuration state clusters lie in five tiles.
     - serious
     - The change is counted and set against the spares in reach on 1.2's
       database before it is drawn, reuses nets found by function, and takes
       tied NAND2, NOR2 and XOR2 gates as inverters.
     - the survey (r21) and the spare check's used and remaining counts on the
       ECO's database
   * - H4
     - In ECO 1, four and five new loads on two nets of the core reset tree
       cost ``fabric_credit[2][0]`` 52.5 ps of setup, more than 1.2's worst
       func setup slack of +46.8 ps, and nothing can be resized in a metal-only
       change.
     - serious
     - The hold flops take the core reset through one spare BUFx2 from one
       buffer-tree net, and the survey reads the slack of the reset tree nets
       and of every net that gains a load before the change.
     - setup at SS in both modes in the ECO's sign-off run, and the survey
   * - H5
     - With ``hold`` set during the ramp's last step, the step finishes and the
       engine goes idle, ``busy`` falling and ``done`` set, against the first
       plan's "busy stays 1".
     - minor
     - The interface specification (6.4) states that outcome. The mid-ramp
       item sets ``hold`` at least one step before the last, and an item of
       its own holds during the last step.
     - the bench's two items in ``+test=config``
   * - H6
     - A step lowers ``high`` with no credit owed, so ``THRESHOLDS`` keeps the
       old value until the next cell is played, which goes on while held.
     - minor
     - The interface specification (6.4) says so, and the bench compares the
       thresholds after any waiting lowering completes.
     - the bench's mid-ramp hold item
   * - H7
     - r13's first window route left 14 M2 shorts where held wires covered new
       cells' pins, and in 1.2 the router ran over the spare clusters with
       their outputs open.
     - minor
     - Each spare pin's access under 1.2's wiring is read before the change;
       nets that cover a used spare's pin may be routed again, and are
       counted.
     - the survey's pin access (r21), the ECO's window routing record and the
       routing check of its sign-off run

2 Results of the layout runs
============================

The findings whose cover is a run of the routed block were judged in the whole
sign-off runs of r06 (``runs/r06_route.rst``) and r08 (``runs/r08_route.rst``),
as follows.

.. list-table::
   :header-rows: 1

   * - ID
     - Result
   * - R9
     - r06: in shift, 261 ltx outputs missed hold by up to 60.4 ps at FF,
       because shift-mode budgets count from the test clock's mean arrival,
       which clk_core sets. r08: output hold passes in both modes at every
       corner, with the line trees delayed to the core tree's insertion.
   * - R10
     - r06: static drop was 9.45% on VDD at the egress FIFO register files.
       r08: 1.66% on VDD and 1.32% on VSS, with the macro grids of R13.
   * - R11
     - The floorplan check passes on the routed block.
   * - R12
     - ``make check-clock-tree`` on the routed r08 block puts every clk_scan
       arrival inside 72.9 ps at SS and 60.6 ps at FF (r06: 177.5 and 135.6
       ps), and shift hold and output hold pass at every corner in the r08
       sign-off run.
   * - R13
     - The grid alone showed no DRC marker at its vias and 1.61% of drop on the
       r06 placement (``runs/r07_power_grid.rst``), and the r08 sign-off run
       reads 1.66% on VDD and 1.32% on VSS.
   * - C4
     - The crossings check passes on the final netlist with the reset, Gray
       pointer and FIFO entry schemes listed in the sign-off configuration.
   * - E1
     - r11: the 24 nets of the trial routed in 5 windows with no router marker
       in 5.4 minutes at 7.8 GB, and no other net's wiring changed. r13: the
       1,060 nets of ECO 1 routed in one window with no marker in 587 s at
       6.3 GB, and no other net's wiring changed. r14: the hold repair's 10
       nets routed in a window with no marker in 27 s. In release 1.1's whole
       sign-off run (r14) routing and lvs pass, and drc finds no marker in a
       judged rule in the windows it samples (85 of 425, holding 32 of the
       376 placed ECO cells; further draws in ``runs/r14_release_11.rst``).
   * - E2, E3
     - The patched bench passes 17 of 17 items, with mutants at 96.7% and
       95.0% and coverage at 99.66% of lines and 99.31% of branches, and
       gatesim passes 24 of 24 items on the synthesized and final ECO
       netlists, in release 1.1's whole sign-off run of r14, which ends
       SIGNOFF PASS.
   * - S1
     - r16: the floorplan check passes on the database with spares (measured
       51.6%, planned 56.45%) and on ``7_1_routes.odb`` (measured 57.0% against
       the 57.5% ceiling, planned 56.45% within 0.5 of 56%), and CI runs it on
       the database with spares. The spares take 63.03 um2 of the 70 um2
       allowed. r17: on the final database the floorplan check passes with a
       measured 57.1% and a planned 56.5%. r20 (release run): the same on its
       final database, measured 57.1% and planned 56.5%, and the sign-off
       run ends SIGNOFF PASS.
   * - S2
     - r16: before hold repair four chain links into and out of spare flops
       missed hold at FF by up to 28.0 ps; after it the spare check lists all
       48 links at +15.3 ps or more on ``6_3_cts_repair.odb``. Hold on the
       final database has not been read by the spare check yet. r17: the slack
       check of the whole sign-off run passed, with hold at FF +10.1 ps in both
       modes (``make paths``), but the run was stopped before its verdict.
       The spare check on r17's final database lists all 48 links at
       +14.5 ps or more at FF. r20 (release run): the spare check lists all
       48 links at +14.5 ps or more at FF, and the whole sign-off run ends
       SIGNOFF PASS with hold at FF +10.1 ps in both modes.
   * - S3
     - r16: on ``6_3_cts_repair.odb`` every spare flop's clock arrival lies
       within +1.2 ps of its leaf's mean at FF. r17: on the final database
       every spare flop's arrival lies within -1.7 ps of its leaf's mean at
       FF. r20 (release run): the same, within -1.7 ps. No metal-only change
       has been made on this base yet.
   * - S4
     - r16: every one of the 46 tiles with cells, both channels and the line
       transmit strip hold a logic cluster. The largest Manhattan distance
       from a standard cell to a logic cluster is 26.4 um in the tiles, 22.8
       um in the strip, and 21.2 and 19.2 um in the channels
       (``runs/r16_first_run.rst``, section 2). r20 (release run, final
       database): 47 tiles with cells, both channels and the strip each hold
       a logic cluster; largest distances 26.4 um in the tiles, 22.8 um in
       the strip, and 21.5 and 19.2 um in the channels.
   * - S5
     - r16: on the database with spares after the spare stage
       (``-D stage=5_2_spares``), the structure check named no spare cell or
       net. Its three failed items were the unstitched scan ports and the
       20,856 scan inputs not yet driven, which stitching connects, so no
       allow entry was added. equiv and rtl passed on the same database, and
       ``make early`` passed every check it runs. The whole sign-off run of
       release 1.2 has not run yet. r17: in the whole sign-off run of the final
       database, which was stopped before its verdict, structure passed 7 of 7
       items with the 744 spares in place and no allow entry. r20: in the
       release run's whole sign-off run, which ends SIGNOFF PASS, structure
       passes 7 of 7 items with the 744 spares and no allow entry for them
       (the 42 listed constant outputs and 42 unread inputs are the reserved
       fabric cell header bits).
   * - H1
     - Bench (patched copy, ``runs/eco2_bench.rst``): the read-back items of
       ``+test=config`` pass, and the hand mutant ``hold_read_unqualified``,
       which ORs ``hold`` into every answer without the ``WAIT_ENGINE`` and
       ``wait_read`` qualification, fails them (a write answered 0x8,
       ``RAMP_TICK`` read 0x108 for 0x100). r22: the term enters at pin A1
       of the answer cone's OA211, beside the complement of ``WAIT_ENGINE``
       and ``wait_read``; equiv passes 6 of 6 items in the whole sign-off run,
       which ends SIGNOFF PASS.
   * - H2
     - Bench: the mid-ramp hold and release items pass, and the hand mutant
       ``hold_no_stop`` fails them. r22: engine 0's begin condition and the D
       pins of engines 1 to 3 are gated, each checked by the change script's
       simulation of all three state bits and the pending tick; equiv
       passes.
   * - H3
     - r21: 54 spare gates in six logic clusters and two ramp spare flops lie
       within 25 um of the changed registers. r22: the change uses 38 gates
       and 4 flops from six logic and three state clusters, reusing 13 nets
       found by function; ``tile_3_4`` is used up. The spare check lists the
       42 used spares by role and the 576 idle ones by cluster.
   * - H4
     - r21: four reset tree nets feed the ramp state logic, with +139.2 to
       +501.0 ps of setup at SS. r22: the hold flops take ``net2225``
       (+236.0 ps) through one spare BUFx2; func setup at SS is +46.3 ps on
       the ECO's database against +46.8 ps on 1.2's, and the worst path is
       the begin-step gate of engine 2, not a reset path.
   * - H5
     - Bench: the items that hold during the last step and one cycle before
       it pass on the patched copy.
   * - H6
     - Bench: the mid-ramp item holds for 6 ticks while a lowering of
       ``high`` waits and completes, and compares the thresholds after it.
       A held ramp that waits only for such a lowering is not tested.
   * - H7
     - r21: no spare pin in reach is blocked (198 pins, 1,038 of 1,403
       access points free). r22: the 76 routed nets ended with 0 markers, no
       pin unreached, and no net outside the change routed again or with
       other wiring; routing passes in the whole sign-off run.
