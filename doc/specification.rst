.. =============================================================
.. specification.rst
.. Block specification, floorplan and clocking
.. =============================================================

======================================
Dubline-HAO Block Specification
======================================

1 Design
========

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of the
packet-fabric OTN switch. The switch has 24 copies of it. Each copy sits between
the line-side ODU mapper and demapper on its west edge and the cell fabric on its
east edge, and carries up to 32 ODUflex flows. Ingress line words are packed into
32-byte cells and paced to the fabric at each flow's ingress rate. Egress fabric
cells are reassembled in per-flow regions and played out to the line at each
flow's egress rate. Ramp engines step a flow's ingress and egress rates together,
so that a resize takes no hit.

The block is hardened flat as one level, ``dubline_hao``, in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C). It is placed as about 50,000 standard cells and nine SRAM
macros. A flat block keeps the 941 ps core paths and the hold repair free of
partition boundaries. The behaviour at the ports and in the registers is defined
in the Dubline-HAO Interface Specification and is not repeated here.

1.1 Function
------------

On ingress, line words of up to 32 bytes arrive on ``lrx_`` at one word per
``clk_lrx`` cycle, with no back-pressure. The bytes of each flow are joined into
cells, and a completed cell waits in one of the flow's two cell slots. A
sigma-delta per flow grants pacing credit at the flow's ingress rate, and the far
end grants fabric credit. A stored cell is released when the flow holds both.

On egress, 320-bit fabric cells (a 64-bit header and 32 bytes of payload) are
written into the flow's region of a 256-cell buffer. A second sigma-delta per flow
gives each flow a byte allowance at its egress rate, corrected by the region's
fill. A flow whose allowance covers a whole cell sends that cell as one 32-byte
word to ``ltx_``. Every cell played out owes the far end one cell of credit, which
returns in the header of a cell on ``fab_tx``. Each flow passes through the
states Idle, Flush, Fill and Run. On entry to Fill an absolute credit replaces
the far end's balance.

The ramp engines each own one flow's resize at a time. On every ramp tick an
engine writes the next ingress and egress rates into the shadow words of both
rate tables, and both become active at the same round boundary. The engine also
moves the region's low and high thresholds. Configuration requests arrive as
fabric cells and are answered on the fabric.

The number of ramp engines, ``RAMP_ENGINES``, is the sizing parameter. Its
legal range is 4 to 12, and each engine maps to about 1,200 cells. The first
synthesis counted 80,186 cells at 8 engines, far above the estimate of about
50,000, so the default is 4, the end of the range nearest the estimate. The
block is then about 75,000 cells, and the README keeps the measured figure.

1.2 Throughput
--------------

The block must sustain the rates below. A 32-cycle flow round lasts 30.12 ns,
which is 13.55 line cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Rate
     - Per core cycle
   * - Line receive
     - One word per ``clk_lrx`` cycle, 450 M words/s
     - 0.42
   * - Line transmit
     - One 32-byte word per ``clk_ltx`` cycle while ``ltx_tready`` is high
     - 0.42
   * - Fabric receive
     - Up to one cell per core cycle in bursts, at most 32 + n/2 data cells in
       any n core cycles
     - up to 1
   * - Fabric transmit
     - At most one cell per core cycle
     - up to 1
   * - Resize
     - One in flight per ramp engine
     -

The line clocks run at 450 MHz because ODU4 over 256 bits needs 409 MHz. Each
line direction therefore has 10% of headroom over a full port.

2 Units and pipeline
====================

The units are listed below in data-flow order. Cell counts are planning figures
at ``RAMP_ENGINES`` = 8, replaced by the first synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Storage
     - Cells
   * - ``line_rx``
     - clk_lrx, clk_core
     - Port register, four-entry flop FIFO, 3-bit Gray write pointer into
       clk_core
     - 4 x 294 flops
     - 2,500
   * - ``packer``
     - clk_core
     - Residue per flow (32 x 31 bytes), byte rotator and merge, one word
       every two core cycles, never stalls
     - flops
     - 16,000
   * - ``cell_store``
     - clk_core
     - Two complete-cell slots per flow, written when a cell completes and read
       on release
     - 64x256 SRAM
     - 1,500
   * - ``pacer``
     - clk_core
     - Sigma-delta per flow, pacing credit, fabric credit per flow, round-robin
       release
     - 64x64 register file, 32 written flags
     - 3,500
   * - ``fabric_tx``
     - clk_core
     - Output register, choice of data cell, answer or credit-only cell, header
       with one credit return
     - flops
     - 2,000
   * - ``fabric_rx``, ``config``
     - clk_core
     - Port register, header decode, configuration agent and registers, queue of
       four answers
     - flops
     - 5,000
   * - ``reassembly``
     - clk_core
     - Regions and thresholds, one-cycle fill loop, flow states, owed and
       absolute credit
     - 2 x 256x128 SRAM
     - 4,000
   * - ``playout``
     - clk_core
     - Sigma-delta per flow with fill correction, round-robin cell reads, one
       whole cell per word
     - 64x64 register file, 32 written flags
     - 4,000
   * - ``egress_fifo``, ``line_tx``
     - clk_core, clk_ltx
     - 64-entry FIFO, 7-bit Gray pointers both ways, output and skid registers,
       32-word lead
     - 4 x 64x64 register file, 64 x 5 flops
     - 2,200
   * - ``ramp``, ``flow_round``
     - clk_core
     - Round counter, ``RAMP_ENGINES`` engines, tick divider, bank bits of both
       rate tables, shared write-port arbiter
     - flops
     - 8 x 1,000

2.1 Ingress path
----------------

A line word is captured in the ``lrx_`` port register and written into the
four-entry FIFO in clk_lrx. Its write pointer crosses to clk_core as Gray code
through two synchronizer stages, and the FIFO entries are read in clk_core behind
it. The writer never tests full, because its view of the read pointer lags by the
synchronizer round trip. The packer takes a word every two core cycles, which is
531 M words/s against 450 M arriving, so no word waits more than about 2.5 line
cycles and at most three entries are used.

Each flow's partial cell is kept in flops because the cell store is
single-ported. A line word leaves 2.36 core cycles. Residues held in the SRAM
would need a read and a write per word and a read per released cell, which is
three accesses per word. With residues in flops the SRAM takes one write per
completed cell and one read per release, at most 0.85 accesses per core cycle at
full line rate. A packer write always takes the port and a release read waits a
cycle. A completed cell whose flow has no free slot, or whose ingress is
disabled, is dropped and counted, so the packer never stalls and the line receive
FIFO cannot overrun.

The pacer visits flow f in slot f of every 32-cycle round. It grants pacing
credit for the coming round and carries unused credit up to ceil(rate) + 2
cells, so a cell seldom waits for its slot. The flow's ingress rate word is set
above its line rate by at least the line clock tolerance. Fabric credit per flow
is counted from the credit returns in received headers. The release arbiter
reads the oldest cell of a ready flow, and the cell goes from the SRAM output to
the ``fab_tx`` output register. Paced cells take priority over configuration
answers and credit-only cells there.

2.2 Egress path
---------------

A fabric cell is captured in the ``fab_rx`` port register and its header is
decoded in the next cycle. The credit fields go to the pacer whatever the cell's
type. A data cell enters the fill loop, in which the flow's fill, high threshold
and write pointer are read through 32:1 multiplexers, updated with the cell
written and any cell played out in the same cycle, compared with high and
written back, all in one cycle. The loop cannot be pipelined because
back-to-back cells of one flow are common. The SRAM address add follows a cycle
later.

Each flow's state, owed credit and flush count are updated in its slot, together
with any threshold move. The flow's credit return is taken into the return
register in the same slot, whatever move or state change is applied there, and
is carried by the next cell that leaves on ``fab_tx``. The flush is counted in
rounds, up to 2048 for the largest ``DRAIN_CYCLES``, and every count derived
from a 16-bit register holds the register's whole range.

The two 256x128 SRAMs hold bytes 0 to 15 and 16 to 31 of each cell at one
address, so every access moves a whole cell. Fabric writes take priority because
the fabric has no back-pressure. The playout reads in the remaining cycles, one
cell for each line word, at most 0.42 per core cycle. Its words go into the
egress FIFO, whose data lanes are four two-clock 64x64 register files and whose
flow numbers sit in a 64 x 5 flop array. The clk_ltx side reads behind the
synchronized write pointer into the output register and its skid register.

``ltx_tready`` is the one input that is not registered at the pin. It drives the
load enables of the output and skid registers through a buffer tree, with about
1,160 ps from pin to flop, because a registered TREADY would repeat or lose a
word. The lane read path keeps enough stages to offer a word in every clk_ltx
cycle.

The egress FIFO covers the playout while a fabric burst holds the buffer. Over
any n core cycles the fabric takes at most 32 + n/2 cycles and the line needs
0.4235 n words, so the playout falls short by at most 32 - 0.0765 n words. After
any reset that reaches the FIFO, ``ltx_tvalid`` stays low until the FIFO has held
32 words, and that lead covers the worst shortfall. A 64-cell burst costs 27.1
line cycles of reads. The playout's allowance is carried across the stall.

2.3 Rate tables and ramp steps
------------------------------

Rate words are Q12.20 cells per round (pacer) and bytes per round (playout). Each
table holds an active and a shadow word per flow. Each table has its own bank bit
per flow, kept in flops. Both tables are read for flow f in slot f - 1 at the
address given by that cycle's bank bit, so the word is ready in slot f. A ramp
step writes both shadow words and flips both bank bits at the edge that ends slot
31, so the two loops change rate in the same round. A configuration write flips
only its own table's bit. The engines and the configuration agent share the write
ports, at most 13 writes a round.

The register files have no reset, so each table keeps a written flag per flow
in flops. A core reset clears the flags, and a flow's flag is set by its first
bank flip after the reset. A flip follows only a write of the shadow word, so
the active word of a flow whose flag is clear has not been written, and it reads
as 0. The tables therefore read 0 from power-up and after a core reset until
written.

The engine lowers high only by withholding credit that would otherwise return,
one cell for each credit withheld. The fill plus the credit held by the far end
therefore never exceeds high. A threshold write takes effect in the fill loop's
own cycle, so it is compared with that cycle's cell.

3 Memories
==========

The nine macros are the kit's fake memories, listed below. Each sits behind a
wrapper with its own behavioural model, because the kit ships none for the 64x256
and a model with the wrong ports for the register file. Their Liberty has one
typical view, used at every corner with a 10% derate. Every figure that rests on
them (macro timing, hold repair at the macro pins, macro power) is an estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (um2)
     - Ports and clocks
     - Contents
   * - cell store
     - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556
     - one port, clk_core
     - two cell slots per flow
   * - pacer rate table
     - fakeregfile_64x64
     - 8.36 x 28.00
     - 234
     - write and read, both clk_core
     - active and shadow ingress rate per flow
   * - reassembly low and high
     - fakeram_256x128 (2)
     - 16.72 x 84.00
     - 2 x 1,404
     - one port each, clk_core, one address
     - bytes 0 to 15 and 16 to 31
   * - playout rate table
     - fakeregfile_64x64
     - 8.36 x 28.00
     - 234
     - write and read, both clk_core
     - active and shadow egress rate per flow
   * - egress FIFO lanes 0 to 3
     - fakeregfile_64x64 (4)
     - 8.36 x 28.00
     - 4 x 234
     - write clk_core, read clk_ltx
     - TDATA bits 64i to 64i+63 of lane i

The macro area is 5,770 um2. Every pin is on the macro's left edge in M4.
Clock-to-output is 218 ps and setup and hold are 50 ps, at every corner. The
register files' write masks are tied high.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are given below, named as the constraints and the sign-off limits name
them.

=========  ===========  ==========  ======================  ===================================
Clock      Period (ps)  Frequency   Pin                     Domain
=========  ===========  ==========  ======================  ===================================
clk_core   941.176      1.0625 GHz  ``clk_core``, south     fabric, flow state, all SRAM ports
                                                            except the lane read ports
clk_lrx    2222.222     450 MHz     ``clk_lrx``, west       line receive, asynchronous
clk_ltx    2222.222     450 MHz     ``clk_ltx``, west       line transmit, asynchronous to both
clk_scan   5000         200 MHz     all three clock pins    mode ``shift`` only
=========  ===========  ==========  ======================  ===================================

Only Gray pointers cross between clocks: 3 bits for the line receive FIFO and 7
bits each way for the egress FIFO. Each passes a two-stage synchronizer behind
the ``sync_bits`` wrapper, and the FIFO data is read in the destination domain
behind it. Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period with ``set_false_path -hold``, and there are no clock groups.

4.2 Resets
----------

The resets are active low and independent. Each is asserted asynchronously into
its own domain through a reset synchronizer (``sync_reset``) and released on the
second edge of that domain's clock. Functional flops take a synchronous reset
from it, because ASAP7 scan flops have no asynchronous reset.

============  =========  ======================================================
Reset         Domain     Also brought into
============  =========  ======================================================
rst_core_n    clk_core   clk_lrx (line receive FIFO), clk_ltx (egress FIFO)
rst_lrx_n     clk_lrx    clk_core (line receive FIFO, packer residues)
rst_ltx_n     clk_ltx    clk_core (egress FIFO core side)
============  =========  ======================================================

A reset brought into a foreign domain passes a ``sync_bits`` synchronizer, so
that both its assertion and its release reach that domain's synchronous-reset
logic on one edge. A FIFO pointer is cleared only after the other side has seen
the reset and stopped reading it, so that a cleared Gray pointer is never seen as
a jump of several bits. The effect of each reset alone, and the minimum pulse,
are given in section 8 of the Interface Specification.

4.3 Modes
---------

The block has two modes, defined by the constraints files named below.

========  =============  ===========  ==========================  ==========================
Mode      ``test_mode``  ``scan_en``  Clocks                      Constraints
========  =============  ===========  ==========================  ==========================
func      0              0            clk_core, clk_lrx, clk_ltx  ``constraints/func.sdc``
shift     1              1            clk_scan on all three pins  ``constraints/shift.sdc``
========  =============  ===========  ==========================  ==========================

In shift the reset synchronizers are bypassed and the three clock trees are
driven in phase by one test clock. The constraints are in ps and fF.

5 Interfaces
============

The ports are grouped by interface below. Each prefix is fixed and each group
has its own edge. Delays count from the mean clock arrival at the port
registers. Every port and register field is specified in the Interface
Specification.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Edge
     - Clock
     - Ports
     - Pins
     - Input delay max, min (ps)
     - Output delay max, hold owed (ps)
   * - ``lrx_``
     - west, north half
     - clk_lrx
     - tvalid, tdata[255:0], tkeep[31:0], tdest[4:0] in
     - 294
     - 1000, 80
     -
   * - ``ltx_``
     - west, south half
     - clk_ltx
     - tvalid, tdata[255:0], tkeep[31:0], tdest[4:0] out, tready in
     - 295
     - 1000, 80
     - 1000, 40
   * - ``fab_tx_``
     - east, north half
     - clk_core
     - valid, cell[319:0] out
     - 321
     -
     - 425, 20
   * - ``fab_rx_``
     - east, south half
     - clk_core
     - valid, cell[319:0] in
     - 321
     - 380, 40
     -
   * - clocks and resets
     - south, west
     -
     - clk_core, rst_core_n (south), clk_lrx, rst_lrx_n, clk_ltx, rst_ltx_n (west)
     - 6
     -
     -
   * - test
     - south
     - clk_scan
     - test_mode, scan_en, scan_in[15:0] in, scan_out[15:0] out
     - 34
     - 1000, 80 (shift)
     - 1000, 40 (shift)

The block has 1,271 signal pins. Every input is driven by BUFx2_ASAP7_75t_L in
the constraints, so the LVT library is always among the flavours used. Loads are
3 fF on the abutted fabric edge and on test pins, and 10 fF on the line edge.
Every port is registered at the block edge, with only buffers or delay cells
between the flop and the pin, except ``ltx_tready``.

6 Timing budgets
================

6.1 Setup
---------

Setup is met at SS and FF in both modes with 5% early and late derates on cells
and nets, and 10% on the macros. The budgets below are derived for SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Left inside the block
   * - Core register to register
     - 941 - 30 uncertainty = 911 ps, less the 5% late derate
     - about 870 ps, setup included
   * - SRAM read to register
     - 911 - 240 clock-to-output (218 + 10%), less 5%
     - about 640 ps
   * - Register to SRAM input
     - 911 - 55 setup (50 + 10%) - 40 clock offset (6.3), less 5%
     - about 780 ps
   * - Fill loop
     - estimate of mux, add, compare and write-back
     - about 500 ps used of 870
   * - Fabric input
     - 941 - 380 input delay - 30 uncertainty - 30 flop setup
     - 501 ps, pin to flop
   * - Fabric output
     - 941 - 425 output delay - 30 uncertainty
     - 486 ps, clock to pin
   * - Line input and output
     - 2222 - 1000 - 60 uncertainty
     - about 1,160 ps
   * - ``ltx_tready`` to load enables
     - 2222 - 1000 - 60 uncertainty
     - about 1,160 ps
   * - Clock crossing
     - ``set_max_delay`` of one core period, clock latency ignored
     - 941 ps
   * - Scan shift
     - 5000 - 60 uncertainty
     - 4,940 ps

A fabric port is a single flop and a buffer, about 100 ps at SS, so both fabric
budgets leave a wide margin. The fill loop is the first path to check at
placement. Its fill, high threshold and pointer are flops, and the compare with
high is precomputed.

6.2 Hold
--------

Hold is met at SS and FF in both modes with 10 ps of uncertainty. FF is the
binding corner. The endpoints that need repair are listed below.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Needed at FF
     - Without repair
     - Repair
   * - Macro input pin (about 1,000)
     - 50 ps + 10% + 10 ps = 65 ps after the macro clock
     - a flop 30 to 60 ps
     - clock offset (6.3), then delay cells
   * - ``fab_tx_`` output
     - 20 ps owed + 10 ps after the mean clock arrival
     - misses by about 13 ps when its flop is early
     - delay cell between flop and pin
   * - ``ltx_`` output
     - 40 ps owed + 10 ps after the mean clock arrival
     - misses by about 25 ps when its flop is early
     - delay cell between flop and pin
   * - ``fab_rx_`` input
     - flop hold + 10 ps, input at least 40 ps after the mean
     - met unless the flop is late
     - delay cell at the input
   * - Scan shift paths
     - flop hold + 10 ps
     - short paths between neighbours
     - chains ordered by clock-tree leaf

The nine macros have 1,392 input pins, of which the 384 write-mask pins are tied,
so about 1,000 carry a hold check. Hold buffers are delay cells (HB1xp67 to
HB4xp67), and their total area stays under 10% of standard-cell area, about
1,050 um2. At five delay cells per macro pin the macros alone take about 370
um2.

6.3 SRAM clock offset
---------------------

The SRAM clock pins are taken off the net before clock tree synthesis, so that
the tree builder does not put them on a macro tree of their own. After the
build, each memory gets a buffer of its own, fed from the tree net two levels
above the leaf that clocks most of its input registers. The memory is then
clocked about one buffer stage, some 20 to 30 ps at SS, ahead of its input
registers, and its 25 fF clock pins stay off the tree. The offset adds to the
hold margin of every macro input and to the setup margin of every read path.
It costs only setup on the register-to-macro paths, which are short because the
macro inputs are registered beside the pins. The offset counts against the 80 ps
skew limit, which includes the macro clock pins. The egress FIFO's read clocks
are fed from the root of clk_ltx, whose tree has only two levels. On the routed
block (run r06) the core memories are clocked 17 to 31 ps ahead of their
domain's mean register arrival at SS, the egress FIFO's write clocks 0 to 13 ps
ahead, and its read clocks 10 to 18 ps behind. Port registers
sit near their domain's mean clock arrival, within the limits of the sign-off
configuration.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle whose height is 1.5 times its width, at 56%
utilization, taken as the area of standard cells, tap cells and macros over the
core area. The 24 copies set the die cost, so the outline is held to the
utilization. The floorplan sizes the core for the synthesized cell area, with
flops counted at their scan size and grown by 1.15 (``FLOOR_GROWTH``) for the
clock trees, repair and hold buffers, plus the macro area. The outline was
frozen with release 1.0's RTL (``FLOOR_CORE``) and every later release keeps it,
so since then only the utilization follows the netlist. The die adds a margin of
2.16 um (``FLOOR_MARGIN``) on every side, and the limits hold its area at most
39,200 um2.

Release 1.2's figures in the release run r20 are given below. The floorplan
stage reports the synthesized and planned areas, the spare stage adds the
spares' area to the planned figure, and the floorplan check and the sign-off
run measure the final database.

.. list-table::
   :header-rows: 1

   * - Item
     - r20
   * - Synthesized cells
     - 81,175 cells (81,166 in the sign-off run's count), 13,319.3 um2 with
       flops at their scan size
   * - Planned cell area (x 1.15)
     - 15,317.2 um2
   * - Macros
     - 5,769.5 um2
   * - Spare cells, added to the planned area
     - 63.03 um2
   * - Core
     - 157.68 x 237.60 um (37,464.8 um2), height 1.507 times the width
   * - Die
     - 162.00 x 241.92 um (39,191 um2)
   * - Planned utilization, limit 56% plus or minus 0.5
     - 56.28% at the floorplan, 56.45% with the spares
   * - Cells on the final database
     - 92,755 placed cells (744 spares included) of 15,431.9 um2, and 5,988
       tap cells of 174.6 um2
   * - Measured utilization, limit 54.5% to 57.5%
     - 57.1%

The planned figure lies 0.05 points below the top of its band, which leaves
about 16 um2 of synthesized cell area before the floorplan check fails (10.7).
The core's middle line is 118.8 um above its south edge, and the middle band
(``FLOOR_BAND``) is 12 um high, so each half is 112.8 um high outside the band.

7.2 Arrangement
---------------

Ingress occupies the north half and flows west to east, from the ``lrx_`` pins
through ``line_rx``, the packer, the cell store and the pacer to ``fab_tx_``.
Egress occupies the south half and flows east to west, from ``fab_rx_`` through
the reassembly, the playout and the egress FIFO to ``ltx_``. The ramp engines
and the configuration agent sit in a middle band between the two rate tables.
The configuration agent leans east, between ``fab_rx`` and ``fab_tx``.

A macro's pins on its left edge face west in orientation R0 and east in MY. The
macros are placed as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - cell store
     - north edge, centre-east, flush with the edge
     - R0
     - west, toward the packer. Read data crosses above it in M5 to M7.
   * - pacer rate table
     - south side of the ingress half, next to the middle band
     - MY
     - east, toward the pacer
   * - reassembly low
     - south edge, centre, west of the channel
     - MY
     - east, into the 15 um channel
   * - reassembly high
     - south edge, centre, east of the channel
     - R0
     - west, into the 15 um channel
   * - playout rate table
     - north side of the egress half, next to the middle band
     - R0
     - west, toward the playout
   * - egress FIFO lanes, western column (two)
     - 15 um from the west edge in the egress half
     - R0
     - west, toward the line transmit registers in the 15 um strip
   * - egress FIFO lanes, eastern column (two)
     - abutting the western column
     - MY
     - east, toward the playout

The reassembly pair is mirrored so that its pins face each other across a 15 um
channel that holds their interface registers, and the pair is 48.4 um wide and 84
um high. The egress lanes stand in two columns of two, 16.7 um wide and 56 um
high, because a column of four would be 112 um against a 105 um half. Their backs
abut, so no channel lies between the columns. Macros are placed by script from
queries, on the manufacturing grid and in legal orientations.

7.3 Channels and keep-outs
--------------------------

A channel or strip beside a macro is either zero or at least 15 um wide, because
shorter rows get no tap cell. Soft blockages along every pin edge keep sites free
for hold buffers, which otherwise compete with setup repair there. The pin edges
total 383 um, and about 370 um2 of delay cells is needed beside them, so a strip
2 um wide at half density is the least that serves.

7.4 Pins
--------

The west edge carries 593 pins (``lrx_``, ``clk_lrx`` and ``rst_lrx_n`` in the
north half, ``ltx_``, ``clk_ltx`` and ``rst_ltx_n`` in the south half). The east
edge carries 642 (``fab_tx_`` north, ``fab_rx_`` south), about 0.33 um apart.
The south edge carries ``clk_core``, ``rst_core_n`` and the 34 test pins. Pins
on the east and west edges are on M4, and those on the south edge on M5.

7.5 Clock trees
---------------

``clk_core`` enters on the south edge, and the two line clocks enter on the west
edge, each in its own half. Each domain has its own tree, with insertion delay at
most 350 ps and skew at most 80 ps, macro clock pins included. Each clock pin
drives one BUFx12f placed at the pin, and the trees are built of BUFx12f in
SLVT on the M5 wire model, in clusters of at most 20 sinks and 40 um. The LVT
version of the same tree reached 376 ps at SS in clk_core. Clock gates on the
kit's ICG cell, behind the ``clock_gate`` wrapper, drive wide register banks that
are written rarely (the packer residues, the line receive FIFO entries and the
per-engine registers). The wrapper names ICGx1 in RVT, and the flow sizes every
gate to ICGx4 in LVT, since each drives a subtree of its own.

7.6 Layers
----------

Signals and clocks route on M1 to M7. M8 and M9 carry power only, and the block's
supply pins are the M9 straps.

7.7 Power grid
--------------

The grid is sized for the static drop at the typical corner (0.7 V) in mode
func, at which the sign-off run judges it. Of the 3% per rail (21 mV), the block
keeps 2% (14 mV) from its M9 pins to any cell, and the chip grid has 1% to reach
those pins. The sign-off run adds the stated figures (6 mW per 256x128, 4 mW for
the 64x256 and 2 mW per 64x64) to each macro's Liberty power on the workload.
The loads of release 1.2 in the release run r20 are given below, with each
macro's density over its own area.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Density (uW/um2)
   * - each 64x64 rate table (2 mW stated + 5.85 mW Liberty, two core clocks)
     - 7.85
     - 33.5
   * - each egress lane (2 mW stated + 4.22 to 4.23 mW Liberty)
     - 6.22 to 6.23
     - 26.6
   * - each 256x128 (6 mW stated + 3.13 and 3.16 mW Liberty)
     - 9.13 and 9.16
     - 6.5
   * - the 64x256 (4 mW stated + 3.09 mW Liberty)
     - 7.09
     - 4.6
   * - all nine macros
     - 65.96
     -
   * - standard cells, over the core outside the macros
     - 27.63
     - 0.87
   * - the block
     - 93.59
     - 2.5

The block draws about 134 mA per rail. The six register files carry about
eleven to thirteen times the block's mean density, so they set the pitch of the
macro grids. The grid as built in r20 is given below, with pitches counted
between straps of one net. Each macro grid covers its macros with a halo of
1.08 um (``PDN_MACRO_HALO``).

==========  ======  ==========  ==========  ==========  ==================================
Grid        Layer   Direction   Width (um)  Pitch (um)  Use
==========  ======  ==========  ==========  ==========  ==================================
core        M1, M2  horizontal  0.018       0.54        follow-pin rails, joined by V1
                                                        every 1.08 um
core        M5      vertical    0.12        5.4         straps, joined to the rails by
                                                        stacked vias
core        M6      horizontal  0.288       10.8        straps
core        M7      vertical    0.544       21.6        straps
core        M8      horizontal  1.6         5.4         straps
core        M9      vertical    1.6         10.8        straps and block supply pins
registers   M5      vertical    0.12        2.16        over each 64x64, to its M4 pins
registers   M6      horizontal  0.288       2.16        straps
registers   M7      vertical    0.288       4.32        straps, joined to the core M8
reassembly  M5      vertical    0.12        2.16        over each 256x128, to its M4 pins
reassembly  M6      horizontal  0.288       4.32        straps
reassembly  M7      vertical    0.288       8.64        straps, joined to the core M8
cell store  M5      vertical    0.12        4.32        over the 64x256, to its M4 pins,
                                                        joined to the core M6
==========  ======  ==========  ==========  ==========  ==================================

From M5 upward the straps alternate direction, so every via joins two crossing
straps. The V6 and V7 arrays take a cut pitch of 78 nm and the V8 arrays one of
114 nm, with which they meet the deck's spacing. The M8 straps keep 1.1 um
apart, above the deck's 1.0 um for wide metal.

The static drop measured by the sign-off run of r20 is given below, as the
worst point of each rail and the worst pin of each kind of macro. The drop is
not measured by part of the path, so no run gives the share of the vias and of
each layer.

===============  ====================================  ==========  ==========
Point            Place (um)                            VDD (mV)    VSS (mV)
===============  ====================================  ==========  ==========
worst, VDD       clock-tree leaf buffer at the east    12.7
                 edge (159.2, 56.4)
worst, VSS       memory clock buffer (91.0, 152.8)                 9.76
mean             over the grid                         1.57        1.32
cell store       worst pin                             7.70        6.98
rate tables      worst pin, pacer and playout          4.86, 4.81  4.54, 4.67
egress lanes     worst pin, lanes 0 to 3               4.07 to     4.03 to
                                                       4.37        5.59
reassembly pair  worst pin, low and high               2.09, 2.13  1.92, 1.94
===============  ====================================  ==========  ==========

The worst drop, 1.82% of 0.7 V on VDD and 1.39% on VSS, lies inside the block's
2% share, and both worst points lie in the standard-cell rows, not at a macro.
The cell store, whose grid has no M6 and M7 straps of its own, drops more than
the register files. These figures rest on the typical-only macro power and on
the workload's activity, so they are estimates.

The M1 and M2 rails are joined by V1 arrays with a cut every 1.08 um
(``PDN_RAIL_CUT_PITCH``) instead of the packed pitch of 36 nm. Packed arrays
came to about 3.5 million V1 cuts, which the detailed router loads into every
worker, and the sparse pitch has thirty times fewer. Current then runs along at
most 0.54 um of M1 to the nearest cut. A rail feeds a band 0.27 um high. At
5 uA/um2, four times the mean density of the standard cells in r20 (0.87
uW/um2, or 1.25 uA/um2 at 0.7 V), that band draws 1.35 uA per um of rail. If
the whole 0.73 uA of a 0.54 um stretch ran its full length in the 18 nm rail
at 70 ohm/um (M1 in the kit's RC table), the drop would be 28 uV, and the 1.5
uA through each 17 ohm cut adds 25 uV. About 0.05 mV is 0.25% of the 21 mV
allowed per rail, so the sparse arrays cost no margin.

8 Test
======

Every functional flop is a muxed scan flop. Synthesis keeps DFFHQx4 out,
because it has no scan twin, and the plain flops are swapped for SDFH flops in
the database. SDFHx1 has only an inverted output, so the chains invert between
stages. There are 16 chains, each inside one clock domain, and every domain has
at least one. The rest are shared out by flop count, so that the chains are of
about equal length. Chains are stitched after the clock tree is built: the
leaves of a domain are taken in bands 20 um high across the core, alternating in
direction, and the flops of each leaf from nearest to nearest. Neighbours on a
chain then share a clock-tree leaf, so shift paths need few hold buffers. No
chain needs a lockup latch. Each chain has a BUFx2 between its scan ports and
its first and last flop.

Synchronizer flops (``sync_bits``) and reset synchronizer flops (``sync_reset``)
are left out of the chains. The reset synchronizers are bypassed when
``test_mode`` is 1. Clock gates take their test enable from ``scan_en``, so every
gated register shifts. The project's scan shift simulation flushes a pattern
through every chain.

9 Sign-off targets
==================

The block is signed off by the ``signoff`` command with the configuration in
``signoff/``, which includes the locked limits. Its corners are the kit's SS, TT
and FF. The targets of the specification are listed below with the check that
measures each.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Core clock, func
     - 941.176 ps (1.0625 GHz)
     - sign-off run (timing)
   * - Line clocks, func
     - 2222.222 ps (450 MHz)
     - sign-off run (timing)
   * - Test clock, shift
     - 5000 ps (200 MHz)
     - sign-off run (timing)
   * - Setup uncertainty
     - 30 ps core, 60 ps line and test
     - sign-off run (timing)
   * - Hold uncertainty
     - 10 ps
     - sign-off run (timing)
   * - Setup and hold
     - met at SS (0.63 V, 100 C) and FF (0.77 V), in func and shift
     - sign-off run (timing)
   * - Derates
     - 5% early and late, 10% on the macros
     - sign-off run (timing)
   * - Port budgets
     - as section 5
     - sign-off run (timing)
   * - Hold buffers
     - under 10% of standard-cell area
     - own script, by domain pair and macro
   * - Insertion delay
     - at most 350 ps per domain, macro clock pins included
     - own script
   * - Skew
     - at most 80 ps per domain, macro clock pins included
     - own script
   * - Outline
     - rectangle, height 1.5 x width
     - floorplan check in CI
   * - Utilization
     - 56%, standard cells and macros over core
     - floorplan check in CI
   * - Routing layers
     - signals and clocks on M1 to M7
     - sign-off run (routing)
   * - Supply layers
     - M8 and M9 carry power, supply pins on M9
     - sign-off run (routing)
   * - SLVT share
     - at most 35% of cells, LVT unrestricted
     - own script
   * - Static IR drop
     - 3% per rail, with 6 mW per 256x128, 4 mW for the 64x256 and 2 mW per
       64x64 added to the Liberty power
     - sign-off run (IR drop)
   * - Line receive throughput
     - at least 1000 words per kcycle (``bench_line_rx_words_per_kcycle``)
     - workload run, goal in the limits
   * - Line transmit throughput
     - at least 1000 words per kcycle (``bench_line_tx_words_per_kcycle``)
     - workload run, goal in the limits
   * - Fabric receive throughput
     - at least 1000 cells per kcycle (``bench_fabric_rx_cells_per_kcycle``)
     - workload run, goal in the limits
   * - Size
     - about 50,000 placed cells (synthesized netlist at most 100,000)
     - placed-cell figure in the README target table

10 Release 1.2
==============

Release 1.2 is a new base layout of the block. ECO 1's patches were applied to
its RTL as they were signed off in release 1.1, so its function at the ports and
in the registers is exactly release 1.1's (Interface Specification, section 10).
It is rebuilt from RTL and signed off with the block's own configuration and the
locked limits, as release 1.0 was, and it carries spare cells spread over the
rows so that a later change of function can be made in metal alone.

10.1 Purpose of the spare cells
-------------------------------

Releases 1.0 and 1.1 hold no spare cells, so every change of function adds cells
to the base layers, as ECO 1 did. The spares are sized for one case: a change the
size of ECO 1's ``done`` logic (four flops and about 40 gates beside the ramp
engines and the configuration read path), made with spare cells and new wiring
alone. No cell is added, moved, resized or removed, and the fill stays as it is.
Spare cells serve no function of release 1.2.

10.2 Clusters
-------------

The spares come in two kinds of cluster, whose cells are listed below. Every
cell is LVT, and the areas are those of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Area (um2)
   * - Logic
     - Two NAND2x1, two NOR2x1, two INVx1, one AOI22xp5, one OAI21xp5, one
       XOR2x2 and one BUFx2, with one TIEHIx1 and one TIELOx1 for their inputs
     - 0.9185
   * - State
     - Two SDFHx1, the scan flop of most of the design's registers, and two
       HB1xp67 delay cells, with one TIELOx1
     - 0.8894

10.3 Placement
--------------

Logic clusters are spread on a grid of square tiles 26.4 um on a side
(``SPARE_TILE``), counted from the core's south-west corner. The pitch is one
ninth of the 237.60 um core height, so the grid is 6 by 9 tiles, and all 54 of
them hold rows. Each tile takes one logic cluster on the free run of sites
nearest its centre, clear of the macro halos and the pin keep-outs. Any finer
pitch gives at least 7 by 10 tiles, and the spares would then take about 78 um2,
beyond their budget (10.7).

A 15 um channel or pin strip is narrower than a tile and can lie between the
tiles' clusters, so each one takes a logic cluster of its own in its rows, also
clear of the pin keep-outs. There are three: the reassembly channel between the
mirrored buffer pair, the line transmit strip west of the egress lanes, and the
channel between the eastern lane column and the reassembly pair. A cluster
anywhere in its region reaches every cell of that region within the region's
width plus height (52.8 um in a tile). The spare check reports the largest
Manhattan distance from a standard cell to the centre of the nearest logic
cluster in each region, and the run record gives it.

State clusters go where changes of function land. A tile takes one when it
holds at least 5% (``SPARE_STATE_SHARE``) of the registers of the ramp engines
(``u_egress_control.u_ramp``), the configuration agent
(``u_egress_control.u_config``) or the pacer (``u_pacer``). The share leaves out
the few registers of each unit that global placement strays far from the rest.
The count follows global placement. On release 1.2's placement (run r16) 12
tiles qualify: four of the ramp engines, one of the configuration agent and
seven of the pacer. The counts of the spare stage's report in r16 are given
below.

===================================  ========  =====  ==========
Item                                 Clusters  Cells  Area (um2)
===================================  ========  =====  ==========
Logic clusters in tiles              54        648    49.60
Logic clusters in channels, strips   3         36     2.76
State clusters                       12        60     10.67
All spares                           69        744    63.03
===================================  ========  =====  ==========

10.4 Connections
----------------

Every input of a spare gate is on a tie cell of its own cluster. The NOR2 inputs
are tied high, so that both tie cells carry loads, and every other input is tied
low. Every gate output is then constant, and it is left open.

In a state cluster the flops' data inputs and the delay cells' inputs are tied
low, and the flops' SE pins are on the scan enable net of the other scan flops.
Each spare flop is a sink of the ungated leaf that clocks the neighbouring unit's
state registers. The neighbouring unit is the one with the most registers in the
tile. The spares go in before the clock tree is built, so the flops join the
ungated clock net of those registers and the tree builder gives them a leaf
among them. The three units are all in clk_core, so every spare flop is a
clk_core sink. SI and QN are left to stitching, which puts each spare flop on a
clk_core chain like any other flop, and the chains that hold them grow by their
spare flops.

10.5 Status
-----------

The spares are placed after global placement and before legalization, with
FIRM placement, so that legalization and repair never move them. The spare
gates, delay cells and tie cells and their tie nets (``spare_*_high`` and
``spare_*_low``) are set do-not-touch, which keeps them from resizing, removal
and buffering. The spare flops are not, because the flag also bars every tool
from connecting their pins: the tree builder stops on the clock pin
(ODB-0370), scan enable buffering on SE (RSZ-3006), stitching on SI and QN
(ODB-0369), and hold repair cannot place a delay cell on a chain link into or
out of one (RSZ-3009). The spare check confirms their master and place on the
final database instead. No other net is protected. The chain nets into a
spare flop's SI and out of its QN stay open to hold and setup repair like any
other net, because a chain link can miss hold at FF as ECO 1's new scan link
did (Design Review, S2).
The floorplan planned its cell area from a netlist without spares, so the spare
stage adds their area to the planned figure that the database keeps.

Spare gates have constant inputs and open outputs by design. The sign-off
structure check, run on the placed database with spares, reports none of
them, so its allow list holds no spare entry.

10.6 A change in metal
----------------------

A later change of function uses the spares as follows. A new gate takes a spare
gate of a nearby logic cluster: each input it needs is cut from the tie net and
routed to its driver, and its output is routed to its loads. A new register
takes a flop of a nearby state cluster: D is cut from the tie and routed, and QN
is routed to the new loads while it keeps its chain link. Where the new data
path misses hold at FF, a delay cell of the same cluster is wired in series with
D, because a metal-only change cannot replace fill with a delay cell. The clock
tree and the scan chains stay as they are. Such a change is tested by the
sign-off ``frozen`` check with ``base_layers`` kept, which requires the same
cells in the same places, fill included.

10.7 Area
---------

The outline is locked. The die is 162.00 x 241.92 um (39,191 um2) against a
limit of 39,200 um2, and one more pair of rows would add 350 um2, so the die
cannot grow and the spares are paid for in utilization. The floorplan check
holds the measured utilization at most 1.5 points above the 56% target
(``FLOOR_TOLERANCE``). The planned figure is held within 0.5 of the target
while the outline follows the netlist. Once the outline is frozen
(``FLOOR_CORE``), only changes of the netlist move the planned figure, so it
is held to the measured figure's band above the target. The spare stage
stops when the spares take more than ``SPARE_MAX_AREA``, 70 um2 or 0.19 points
of the 37,465 um2 core. The figures are derived below.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured (%)
     - Planned (%)
   * - Release 1.0
     - 57.1
     - 56.24
   * - ECO 1 in the RTL: 81,175 synthesized cells against 80,981, about 32 um2
       (0.08 points) at the mean area of release 1.0's synthesized cells
       (0.164 um2), and 37 um2 with the growth of 1.15 that the floorplan plans
       for
     - +0.10
     - +0.10
   * - Spare cells, 63.03 um2
     - +0.17
     - +0.17
   * - Release 1.2, estimate
     - 57.4
     - 56.5
   * - Release 1.4: 64 written flags, a few registers of the returns and
       the resynthesized logic around them, 47.2 um2 of synthesized cells over
       1.3's in the same tool run (13,362.6 against 13,315.4 um2)
     - +0.14
     - +0.14
   * - Limit of the floorplan check, frozen outline
     - 57.5
     - 57.5

The spare area enters both figures as it is, since no repair resizes or buffers
a spare. Release 1.4's planned figure is 56.59% on the spare stage's database,
0.09 points above the band that an outline following the netlist would have.
The measured figure is now the binding one, and the spares have no room to grow
toward their budget.

10.8 Checks
-----------

The spare check (``make check-spares``, part of ``make check-layout``) holds
the final database to this section. It covers the count, mix and area of the
clusters, every tile, channel and strip covered and clear of the pin keep-outs,
the largest distance to a cluster in each region, every state tile covered,
every gate input on a tie and every output open, and every spare flop on a leaf
and a chain. At FF it reports each spare flop's clock arrival against its
neighbours' and the hold slack of each spare chain link.

11 Release 1.3
==============

Release 1.3 is a change of function made on release 1.2 in metal alone (ECO 2).

11.1 Function
-------------

Each ramp engine gains a ``hold`` bit, bit 3 of ``ENGINE_CONTROL``, so that
software can stop a ramp where it is while the line side of the flow is
switched, and resume it later without a hit and without losing the ramp's
place. A held engine begins no step and drops a tick that is pending while it
waits, so the first step after release begins at the next tick. A step begun
before ``hold`` was set is finished whole, and every other engine goes on as
before. A write with bit 3 at 0 behaves exactly as in release 1.2. The behaviour
is specified in the Interface Specification, section 6.4, with its register in
section 7.2, its conflicts in section 6.2, and the difference from the earlier
releases in section 10.

11.2 Rules of the change
------------------------

The change is made on release 1.2's final database with release 1.2's spare
cells and new wiring alone, as section 10.6 describes. No cell is added,
removed, moved or resized, and the fill stays as it is. The clock tree and the
scan chains stay as they are, so a spare flop that the change uses keeps its
leaf and its chain link.

11.3 Change in metal
--------------------

The change is drawn by ``eco/eco2_change.py`` on release 1.2's final
database. Registers are found by their RTL names, since the flat netlist
keeps only those, and every other net by its function: the script writes each
needed function in terms of register outputs and ports, compares it with the
nets in the fanout of those registers on random values, and compares each
candidate whose cone reads 20 leaves or fewer over every value of them. The
equivalence check of the sign-off run proves the result against the patched
RTL's synthesis. The insertion points are given below with the setup slack
at SS and hold slack at FF read before the change (r21, func mode).

===============================  ===================================  ==========  ========
Point                            Change                               Setup (ps)  Hold (ps)
===============================  ===================================  ==========  ========
``engine_state[e][0]`` D pin     D and not (run and hold), engines    +156.5      +32.8
                                 1 to 3
Step begin condition, engine 0   its loads take it and not hold       +164.3      +38.8
Engine read data bit 3, at the   ORed with hold, engine read hot and  +125.9      +36.3
answer cone's OA211 A1           field 0
Core reset tree, ``net2225``     one load, the spare BUFx2            +236.0      +215.5
===============================  ===================================  ==========  ========

The engine read data enters the answer cone beside the complement of
``WAIT_ENGINE`` and ``wait_read``, so the read-back term is qualified by the
engine read state and serves every entry's data register through one net.
Each ``hold`` flop is the idle spare flop of a ramp state cluster nearest its
engine's state registers and keeps its clock leaf and chain link. Its D takes
the next state of ``hold`` (an AOI22 multiplexer and a NOR2 with the core
reset), and the core reset reaches the four flops through one spare BUFx2, so
the reset tree gains one load. Every new path holds at FF with 36 ps or more
on release 1.2's clock tree, so none of the state clusters' delay cells is
used. The spares used by role, and the idle spares that remain in each
cluster, are listed by the spare check (section 10.8). The change uses 42 of
the 744 spares.

===================  ======  ==========================================
Role                 Spares  Masters
===================  ======  ==========================================
Hold flops           4       SDFHx1
Hold next state      12      AOI22xp5, NOR2x1, INVx1, NAND2x1, XOR2x2
Begin-step gates     11      NOR2x1, OAI21xp5, INVx1, NAND2x1
Read-back            10      NOR2x1, NAND2x1, INVx1
Core reset buffer    1       BUFx2
Control decode       4       INVx1, NAND2x1, XOR2x2
===================  ======  ==========================================

The changed nets are routed again whole in windows (``eco/window_route.tcl``)
with every other wire held, so no wire stays on a cut tie connection. The
figures of the change are in ``runs/r22_eco2_change.rst``.

12 Risks
========

The known risks and the plan for each are given below.

.. list-table::
   :header-rows: 1

   * - Risk
     - Plan
   * - The fill loop must close in one 941 ps cycle
     - Fill, high and pointer in flops, compare with high precomputed, path
       checked at the first placement
   * - A ramp step must switch both rate words within one round
     - Both shadow writes first, then both bank bits flipped at one round
       boundary. Writes are served within 13 cycles.
   * - 256-bit buses meet six macros whose outputs are fast at FF
     - Macro inputs registered beside the pins, measured clock offset, delay
       cells
   * - Three separately balanced trees share one test clock in shift
     - Chains stay inside a domain. The few crossing synchronizer paths are
       fixed or excepted with a written reason.
   * - Hold buffers compete with setup repair for sites beside macro pins
     - Soft blockages, 15 um channels, offset measured before repair
   * - The tree builder puts the SRAMs on a separate macro tree, far from their
       registers
     - SRAM clock pins disconnected before clock tree synthesis and hung on the
       register tree after it
   * - Residue array congestion
     - 32:1 read multiplexers placed with the array, checked on the first
       congestion map
   * - Macro figures rest on typical-only models
     - 10% derate on the macros, every such figure reported as an estimate
   * - The placed count misses 50,000
     - ``RAMP_ENGINES`` set from the first synthesis, within 4 to 12
   * - The register files are hot spots of the grid
     - Macro grid at 2.16 um and M9 at 10.8 um, checked by the sign-off drop
       figure
