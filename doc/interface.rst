.. =============================================================
.. interface.rst
.. Ports, cell formats, registers and behaviour
.. =============================================================

==========================================
Dubline-HAO Interface Specification
==========================================

Dubline-HAO carries up to 32 ODUflex flows of one 100G port between the line-side
ODU mapper and demapper and the cell fabric. Line words are packed into 32-byte
cells, paced to the fabric at each flow's ingress rate, reassembled from the
fabric into per-flow regions, and played out to the line at each flow's egress
rate. Ramp engines change a flow's ingress and egress rates together in steps, so
that a resize takes no hit. This document defines what is seen at the ports and
in the registers of release 1.4, and section 10 gives where releases 1.0 to 1.3
differ. It is the reference for the testbench and its reference model.

1 Ports
=======

The ports are listed below by interface. Every output is driven from a register
at the block edge. Every input is captured in a register at the block edge,
except ``ltx_tready``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 1062.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_lrx``
     - in
     - 1
     - 
     - Line receive clock, 450 MHz
   * - ``rst_lrx_n``
     - in
     - 1
     - async
     - Line receive reset, active low
   * - ``clk_ltx``
     - in
     - 1
     - 
     - Line transmit clock, 450 MHz
   * - ``rst_ltx_n``
     - in
     - 1
     - async
     - Line transmit reset, active low
   * - ``lrx_tvalid``
     - in
     - 1
     - clk_lrx
     - Line word valid (no TREADY)
   * - ``lrx_tdata``
     - in
     - 256
     - clk_lrx
     - Line word, byte i on bits 8i+7 to 8i
   * - ``lrx_tkeep``
     - in
     - 32
     - clk_lrx
     - Byte enables, contiguous from byte 0
   * - ``lrx_tdest``
     - in
     - 5
     - clk_lrx
     - Flow number
   * - ``ltx_tvalid``
     - out
     - 1
     - clk_ltx
     - Line word valid
   * - ``ltx_tready``
     - in
     - 1
     - clk_ltx
     - Line word accepted by the mapper
   * - ``ltx_tdata``
     - out
     - 256
     - clk_ltx
     - Line word
   * - ``ltx_tkeep``
     - out
     - 32
     - clk_ltx
     - All ones while ``ltx_tvalid`` is high, zero otherwise
   * - ``ltx_tdest``
     - out
     - 5
     - clk_ltx
     - Flow number
   * - ``fab_tx_valid``
     - out
     - 1
     - clk_core
     - Fabric cell valid
   * - ``fab_tx_cell``
     - out
     - 320
     - clk_core
     - Fabric cell, header on bits 319 to 256
   * - ``fab_rx_valid``
     - in
     - 1
     - clk_core
     - Fabric cell valid
   * - ``fab_rx_cell``
     - in
     - 320
     - clk_core
     - Fabric cell
   * - ``test_mode``
     - in
     - 1
     - 
     - 0 in functional mode; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk_scan
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_scan
     - Scan chain outputs

Neither fabric direction has back-pressure. The line receive interface has no
TREADY, so a word with ``lrx_tvalid`` high is taken in every cycle. The line
transmit interface follows the AXI4-Stream handshake: once ``ltx_tvalid`` is high,
the word and ``ltx_tvalid`` hold until a cycle in which ``ltx_tready`` is high.

2 Data formats
==============

2.1 Line words
--------------

A line word carries bytes of one flow, given by ``tdest``. On the receive side
the number of bytes is the number of ones in ``lrx_tkeep``, and the bytes are
taken from byte 0 upwards. ``lrx_tkeep`` must be contiguous from byte 0. A word
with ``lrx_tkeep`` of zero carries nothing. On the transmit side every word
carries 32 bytes of one flow, which are exactly one cell.

2.2 Fabric cells
----------------

A fabric cell is 320 bits: a 64-bit header on bits 319 to 256 and a 256-bit
payload on bits 255 to 0. Payload byte i is on bits 8i+7 to 8i. The header
fields are given in the table below, with bit numbers within the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``type``
     - 0 data, 1 configuration, 2 credit only, 3 reserved (the cell is ignored)
   * - 61:57
     - ``flow``
     - Flow of a data cell; 0 for other types
   * - 56
     - ``credit_valid``
     - The credit fields below are meaningful
   * - 55
     - ``credit_absolute``
     - 1 sets the receiver's credit balance, 0 adds to it
   * - 54:50
     - ``credit_flow``
     - Flow whose credit is returned
   * - 49:42
     - ``credit_count``
     - Number of cells of credit, 0 to 255
   * - 41:0
     - reserved
     - 0 on transmit, ignored on receive

Any cell type can carry a credit return. The credit fields of a received cell
are acted on whatever its type, reserved types included. The fabric keeps the
order of cells between two ports, so credit returns arrive in the order in
which they were sent.

3 Flow round and rates
======================

The core clock is divided into flow rounds of 32 cycles. Flow f owns slot f of
every round, in which both the pacer and the playout update it. The round
counter runs from the end of a core reset.

A rate is an unsigned 32-bit fixed-point number with 20 fractional bits (Q12.20)
in units per round. The ingress rate counts cells per round, and the egress rate
counts bytes per round. For example, a flow of 10.0 Gbit/s carries
1.25e9 / 33.203e6 = 37.65 bytes per round, which is an egress rate of 0x025A6666
and an ingress rate of 1.1765 cells per round plus the clock tolerance.

Each flow has an active and a shadow word of each rate, and each rate table has
its own bank bit per flow. A rate write goes to the shadow word, and its bank bit
flips at the next round boundary. A ramp step writes both shadow words and flips
both bank bits at the same boundary. Both tables are read for flow f one cycle
ahead of its slot, so flows 1 to 31 use the new words from the round after the
boundary, and flow 0, whose words are read in slot 31, one round later. The
ingress and egress loops of one flow always change rate in the same round.

4 Ingress
=========

4.1 Packing
-----------

The bytes of each flow are joined in arrival order, whatever their word
boundaries, and every 32 bytes form one cell. Byte 0 of a cell is the earliest.
Fewer than 32 bytes remain held as the flow's residue until more arrive. A
completed cell is kept if the flow's ingress is enabled and one of its two cell
slots is free. Otherwise it is dropped and ``INGRESS_DROPS`` counts it. Line
input never stalls. Words are packed whether or not the flow is enabled.

4.2 Pacing
----------

In slot f, if flow f's ingress is enabled, its sigma-delta adds the active
ingress rate to a 20-bit fraction. The integer carry is added to the flow's
pacing credit, which saturates at ceil(rate) + 2 cells and at 63. The cap
applies in every slot, so a lower rate cuts saved credit at the flow's next
slot. If the flow's ingress is disabled, its fraction and pacing credit are
zero.

The flow's fabric credit is the number of cells that the far end can still
accept. A received credit return for flow f adds ``credit_count`` to it (it
saturates at 255), or sets it to ``credit_count`` if ``credit_absolute`` is set.
It is zero after a core reset.

4.3 Release
-----------

A flow's oldest stored cell is released to the fabric when the flow has a
stored cell, at least one cell of pacing credit and at least one of fabric
credit. Each release takes one of each. Flows that are ready are released in
round-robin order, at most one cell a cycle. A cell store write from the packer
takes priority over a release read in the same cycle. Cells of one flow leave in
the order in which they were completed. Cells already stored when a flow's
ingress is disabled are discarded.

4.4 Fabric transmit
-------------------

Each cycle at most one cell leaves on ``fab_tx``. A released data cell comes
first, then a configuration answer, then a credit-only cell when a credit return
is pending and nothing else is sent. In cycles with nothing to send, ``fab_tx_valid``
is low. Every cell that leaves carries at most one credit return. Flow f's
return is taken in its slot and offered from then until a cell carries it: its
absolute return if one is pending, else its whole owed credit.

A pending absolute return is taken in the flow's slot whatever threshold move or
state change is applied there. An owed return is taken in the slot with a move
as without. The credit that a raise owes is offered from the flow's next slot. A
lowering in the slot of an owed return takes its cell from the credit not yet
returned, or marks the next played cell to go unreturned (6.3).

5 Egress
========

5.1 Regions
-----------

The reassembly buffer holds 256 cells. Flow f's region starts at cell address
``start`` and holds ``size`` cells. A region may run past cell 255 and continues
at cell 0. Regions must not overlap, and this is not checked. A region has three
thresholds, measured in cells: ``low``, ``start_level`` and ``high``, with low
<= start_level <= high <= size. The fill is the number of cells held.

5.2 Flow states
---------------

Each flow's egress is in one of four states, shown in ``FLOW_STATUS``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Behaviour
   * - Idle
     - 0
     - Egress disabled. Data cells of the flow are dropped and counted in
       ``EGRESS_DISABLED_DROPS``.
   * - Flush
     - 1
     - Entered at the flow's next slot after egress is enabled.
       ``DRAIN_CYCLES`` is taken at the entry. The region is emptied, and an
       absolute credit of 0 is taken in the slot of entry (4.4). Data cells are
       dropped and counted in ``EGRESS_DISABLED_DROPS``. Lasts
       ceil(``DRAIN_CYCLES`` / 32) rounds from the slot of entry, and at least
       one, for every value of ``DRAIN_CYCLES`` (65535 gives 2048 rounds).
   * - Fill
     - 2
     - Entered from Flush in the slot in which the flush ends, and from Run on
       an underrun (5.4). On entry from Flush an absolute credit of ``high``
       minus the fill is taken in that slot, with the fill in that slot and
       ``high`` as it stands after a move applied there. Cells are stored.
       Playout waits until the fill reaches ``start_level``, and the flow enters
       Run at its next slot.
   * - Run
     - 3
     - Cells are played out at the egress rate.

The flush lets cells that the far end sent on credit from before a reset or a
reconfiguration arrive and be discarded, so that the absolute credit sent on
entry to Fill is the far end's whole balance. ``DRAIN_CYCLES`` must exceed the
round trip through the fabric plus 2 core cycles, the block's own latency from
the flow's slot to ``fab_tx`` and from ``fab_rx`` to the store or drop of a
cell. With that rule met, every data cell that the far end sent before it
received the absolute 0 is dropped and counted in ``EGRESS_DISABLED_DROPS``, and
the fill plus the far end's credit never exceeds ``high``.

5.3 Storing
-----------

A data cell for a flow in Fill or Run is stored if the fill is below ``high``.
Otherwise it is dropped and counted in ``EGRESS_OVERFLOW_DROPS``; this happens
only if the far end sends without credit. A cell that arrives and a cell that is
played out in the same cycle leave the fill unchanged, and the stored cell can
be played out from the next cycle on.

5.4 Playout
-----------

In slot f, if flow f is in Run, its allowance (Q12.20 bytes, saturating at
4095.999) grows by the egress rate, corrected by the fill as follows.

.. list-table::
   :header-rows: 1

   * - Fill
     - Added to the allowance
   * - below ``low``
     - rate - rate / 4096
   * - above (start_level + high) / 2, rounded down
     - rate + rate / 4096
   * - otherwise
     - rate

The correction of 244 ppm exceeds twice the line clock tolerance of 20 ppm, so
the fill stays between the marks while the far end's line runs within
tolerance.

A flow in Run with an allowance of at least 32 bytes and a stored cell is ready.
Ready flows are served in round-robin order, at most one cell a cycle, and only
in cycles with no fabric data write and with room in the egress FIFO. Serving a
flow sends its oldest cell as one 32-byte word with ``tdest`` = f, takes 32 bytes
from the allowance, lowers the fill by one and owes the far end one cell of
credit (but see 6.3). When a serve in Run takes the last stored cell and no cell
is stored in the same cycle, one underrun is counted in ``UNDERRUNS`` and the flow
returns to Fill, without a new absolute credit. The allowance is cleared in Idle
and held in Flush and Fill.

A flow is chosen in one core cycle and served in the next. Only a flow in Run is
chosen, and a serve counts an underrun only if it finds the flow still in Run
(see 6.2 for a flow disabled in between).

5.5 Line transmit
-----------------

The egress FIFO holds 64 words. With the output, skid and stage registers, up to
67 words are played into a stalled line. After any reset that reaches it,
``ltx_tvalid`` stays low until the FIFO has held 32 words. From then on the
FIFO's words are presented in order whenever it holds one, one word per
``clk_ltx`` cycle while ``ltx_tready`` is high.

5.6 Burst bound
---------------

The egress path keeps one word per line cycle flowing only if the fabric data
cells, over any window of n consecutive core cycles, number at most
32 + n / 2, and the long-term cell rate of each flow is its egress rate. This
admits a burst of 64 back-to-back cells. The bound holds at the far end's fabric
transmit, and the testbench asserts it.

6 Ramp engines
==============

6.1 Ramp steps
--------------

The block has ``RAMP_ENGINES`` ramp engines (``ENGINE_COUNT``). An engine is
started on a flow with target rates, steps per tick and target thresholds. When
it starts, it takes the flow's active ingress and egress rates in the flow's
next slot. Ticks come every ``RAMP_TICK`` core cycles, on one count common to
all engines, started at the end of a core reset. On each tick, a busy engine
that is not held (6.4) moves each rate toward its target by its step, stopping
at the target, writes both shadow words and makes both active at the next round
boundary. It also moves ``low`` one cell toward its target, and ``high`` one
cell toward its target as given in 6.3. The ramp ends, ``busy`` falls and
``done`` is set, when both rates, ``low`` and ``high`` have reached their
targets. The engine tests this on its ticks, so a lowering of ``high`` that
waits for a played cell (6.3) ends ``busy`` at the first tick after ``high``
reaches its target, up to ``RAMP_TICK`` core cycles later.

6.2 Conflicts
-------------

The outcome of requests that meet on one flow or one engine is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Start of an engine on a flow that a busy engine owns
     - The start is rejected. ``rejected`` is set in that engine's control
       register, which stays idle.
   * - Start of a busy engine
     - Rejected, with ``rejected`` set; the engine goes on with its ramp.
   * - Start of an engine in the cycle in which a tick comes
     - The engine is idle in that cycle, so the tick is not kept and the first
       step waits for the next tick.
   * - Start of an engine in the cycle in which its ``busy`` falls
     - The engine is still busy in that cycle, so the start is rejected and
       ``rejected`` is set. ``done`` is set. An accepted start never meets the
       fall of ``busy``.
   * - Write to ``ENGINE_CONTROL`` with bit 2 set in the cycle in which the
       engine's ``busy`` falls
     - The set wins and ``done`` reads 1 afterwards, so no completion is lost.
   * - Write to ``ENGINE_CONTROL`` that changes ``hold`` in the cycle in which a
       tick comes
     - The tick becomes pending in the next cycle, when the write has taken
       effect, so the written value decides. A write that sets ``hold`` keeps
       the tick from beginning a step. A write that clears it lets the tick
       begin a step in the same cycle as in an engine that was never held.
   * - Write to ``ENGINE_CONTROL`` that changes ``hold`` in the cycle in which
       the engine begins a step (6.4)
     - The write takes effect from the next cycle, so the old value decides. A
       write that sets ``hold`` does not stop the step, which is finished whole,
       and the engine is held from the end of that step. A write that clears
       ``hold`` comes too late for the pending tick, which is dropped, and the
       first step begins at the next tick.
   * - Start with bit 3 set
     - ``hold`` is set whatever the outcome. An accepted start takes the active
       rates and then waits, held, for its first step. A rejected start sets
       ``rejected`` and leaves the engine as it was apart from ``hold``, so a
       busy engine is held from the end of any step already begun. In the same
       way, a rejected start with bit 3 clear releases a held engine.
   * - Write to ``ENGINE_CONTROL`` of a held engine
     - Answered with 0 in the data field, as every write is. ``hold`` takes bit
       3 of the written data, and a later read returns it.
   * - First read of ``ENGINE_CONTROL`` after a core reset
     - Bit 3 reads 0, whatever ``hold`` was before the reset. A held engine is
       cleared by the reset like any other, so ``busy`` and ``done`` read 0 as
       well.
   * - Start on a flow whose egress is not enabled
     - Rejected, with ``rejected`` set.
   * - Two engines started in the same cycle on one flow
     - Cannot happen, since configuration requests are handled one at a time.
   * - Rate or threshold write to a flow that a busy engine owns
     - Not done, and the answer has ``error`` set.
   * - Disabling of egress of a flow that a busy engine owns
     - The ramp goes on, and its moves apply in every state.
   * - Rate writes from engines and the configuration agent in one cycle
     - Served one per cycle in round-robin order. Every step is written within
       13 cycles, so within its round.
   * - Cell written and cell played out for one flow in one cycle
     - Both are done. The fill is unchanged.
   * - Threshold move and a cell write in one cycle
     - The cell is compared with the new ``high``.
   * - Disabling of egress in the cycle in which the flow's last cell is chosen
       for playout
     - The word leaves on ``ltx``. The flow is in Idle at the serve, so no
       underrun is counted.

6.3 Moving high
---------------

Raising ``high`` by one cell owes the far end one more cell of credit. Lowering it
must not leave the fill plus the far end's credit above the new ``high``, so it is
done by withholding one cell of credit: ``high`` falls by one when owed credit is
reduced by one, or, with none owed, when the next cell is played out without
owing credit. ``THRESHOLDS`` shows the old ``high`` until then. A lowering
waits while no cell of the flow is played, and a disable of the flow's egress
completes it. At most one lowering waits. A raise cancels it, and ``high``
keeps the value that ``THRESHOLDS`` shows. ``high`` never rises above
``size``. Moves are applied in the flow's slot.

6.4 Holding a ramp
------------------

An engine can be held, so that software can stop a ramp where it is while the
line side of the flow is switched, and resume it later without a hit and
without losing the ramp's place. The engine is held while its ``hold`` bit
(``ENGINE_CONTROL`` bit 3, 7.2) is 1. A write to ``ENGINE_CONTROL`` changes
``hold`` from the cycle after the write.

A busy engine waits for a tick after its start has taken the active rates and
between steps. A tick that comes while the engine takes the rates or makes a
step is kept until the engine waits again. A waiting engine begins a step in
the cycle after a tick, or in its first cycle of waiting if a tick was kept.
In that cycle it reads ``hold``. With ``hold`` at 1 it begins no step and drops
the pending tick, and it goes on doing so at every tick while it is held. Once
``hold`` is 0 again, the first step begins at the next tick. ``hold`` has no
effect on a step that has begun, so a ``hold`` that is set and cleared again
before a step ends leaves the ramp as it was.

A held engine and its flow behave as given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Engine held between steps
     - No step is made. The flow runs on at the rates it has, and
       ``IN_RATE_NOW`` and ``OUT_RATE_NOW`` do not change. ``busy`` stays 1 and
       ``done`` 0. The ramp ends only after a step that follows release.
   * - Step begun before ``hold`` was set
     - The step is finished whole: both shadow words are written, both bank
       bits flip at one round boundary, and the threshold move is done. If it
       was the ramp's last step, the ramp ends as usual, ``busy`` falls and
       ``done`` is set. Otherwise the engine waits, held, with ``busy`` at 1.
   * - Lowering of ``high`` that waits for a played cell (6.3)
     - It completes while the engine is held, since the playout goes on, and
       ``THRESHOLDS`` then shows the lower ``high`` without a step. A ramp that
       waits only for this lowering ends with the first step after release.
   * - Accepted start with bit 3 set
     - The engine takes the active rates in the flow's next slot as usual, and
       then waits, held, for its first step.
   * - Idle engine
     - ``hold`` has no effect and keeps its value. A start is itself a write to
       ``ENGINE_CONTROL``, so the start's own bit 3 decides whether the new ramp
       is held.
   * - Other engines
     - Not affected. They step at their ticks whether or not another engine is
       held.

7 Configuration
===============

7.1 Requests and answers
------------------------

A configuration cell (type 1) received on ``fab_rx`` carries one request in its
payload. Each request is answered by a configuration cell on ``fab_tx``, in
request order. At most four answers wait. A request that arrives while four
answers wait is dropped and counted in ``CONFIG_DROPS``. The payload fields are
given below. Payload bits not listed are 0 in answers and ignored in requests.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Answer
   * - 15:0
     - Register address
     - Same address
   * - 16
     - 1 write, 0 read
     - Same
   * - 17
     - Ignored
     - ``error``: address not mapped, or write not done
   * - 31:24
     - Tag
     - Same tag
   * - 63:32
     - Write data
     - Read data for a read, 0 for a write

7.2 Registers
-------------

Registers are 32 bits wide, word-addressed. Unused bits read as 0. A read of an
address not listed returns 0 with ``error`` set. A write to ``ENGINE_COUNT``,
``FLOW_STATUS``, ``IN_RATE_NOW`` or ``OUT_RATE_NOW`` is not done and sets ``error``.
A counter sees its event up to two core cycles after the event, and an event
that reaches the counter in the cycle of a clearing write is counted. The four
waiting answers include the one being sent. Counters are 16 bits, saturate,
and are cleared by a write of any value. All registers take their reset values
on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0001
     - ``RAMP_TICK``
     - RW
     - 1024
     - 15:0 core cycles between ticks, reads the value written. Values below
       256 act as 256. A write applies to the count in progress.
   * - 0x0002
     - ``DRAIN_CYCLES``
     - RW
     - 1024
     - 15:0 cycles of the Flush state
   * - 0x0003
     - ``ENGINE_COUNT``
     - RO
     - RAMP_ENGINES
     - 3:0 number of ramp engines
   * - 0x0010
     - ``INGRESS_DROPS``
     - RO, write clears
     - 0
     - 15:0
   * - 0x0011
     - ``EGRESS_DISABLED_DROPS``
     - RO, write clears
     - 0
     - 15:0
   * - 0x0012
     - ``EGRESS_OVERFLOW_DROPS``
     - RO, write clears
     - 0
     - 15:0
   * - 0x0013
     - ``UNDERRUNS``
     - RO, write clears
     - 0
     - 15:0
   * - 0x0014
     - ``CONFIG_DROPS``
     - RO, write clears
     - 0
     - 15:0

Each flow f has the registers below at 0x0100 + 16f.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``FLOW_CONTROL``
     - RW
     - 0
     - 0 ingress enable, 1 egress enable
   * - 1
     - ``IN_RATE``
     - WO
     - 0
     - Ingress rate, written to the shadow word
   * - 2
     - ``OUT_RATE``
     - WO
     - 0
     - Egress rate, written to the shadow word
   * - 3
     - ``REGION``
     - RW
     - 0
     - 7:0 start, 15:8 size
   * - 4
     - ``THRESHOLDS``
     - RW
     - 0
     - 7:0 low, 15:8 start_level, 23:16 high
   * - 5
     - ``FLOW_STATUS``
     - RO
     - 0
     - 7:0 fill, 15:8 fabric credit, 17:16 stored ingress cells,
       19:18 egress state

Writes to ``REGION`` and ``THRESHOLDS`` are done only while the flow's egress is
disabled; otherwise the answer has ``error`` set. Once egress is enabled, only a
ramp engine moves ``low`` and ``high``, and ``THRESHOLDS`` reads their present
values. ``IN_RATE`` and ``OUT_RATE`` read as 0. Enabling egress enters Flush.
Disabling it empties the region and clears the owed credit. A return already
taken in the flow's slot still leaves. Disabling ingress discards the stored
cells and clears the pacing state.

Both words of each rate are 0 from power-up and after a core reset until they
are written. A flow whose active word has not been written runs at rate 0, and a
ramp started on it starts from 0.

Each engine e has the registers below at 0x0400 + 16e.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``ENGINE_CONTROL``
     - RW
     - Write: 0 start, 2 clear ``done``, 3 hold, 12:8 flow. Read: 0 busy,
       1 rejected, 2 done, 3 hold, 12:8 flow
   * - 1
     - ``IN_TARGET``
     - RW
     - Target ingress rate
   * - 2
     - ``IN_STEP``
     - RW
     - Ingress rate step per tick
   * - 3
     - ``OUT_TARGET``
     - RW
     - Target egress rate
   * - 4
     - ``OUT_STEP``
     - RW
     - Egress rate step per tick
   * - 5
     - ``THRESHOLD_TARGET``
     - RW
     - 7:0 low, 23:16 high. The targets must keep low <= start_level <= high
       <= size, and with other targets the ramp does not end.
   * - 6
     - ``IN_RATE_NOW``
     - RO
     - Ingress rate of the engine's last step, or the active rate taken at the
       start, until the first step
   * - 7
     - ``OUT_RATE_NOW``
     - RO
     - Egress rate of the engine's last step, or the active rate taken at the
       start, until the first step

Targets and steps written while the engine is busy apply from its next step.

The bits of ``ENGINE_CONTROL`` are given below. Bits not listed read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Write
     - Read
   * - 0
     - ``busy``
     - 1 starts the engine on the flow of bits 12:8, if the start is accepted
     - 1 from an accepted start until the ramp ends
   * - 1
     - ``rejected``
     - Ignored
     - 1 after a rejected start
   * - 2
     - ``done``
     - 1 clears ``done``
     - 1 after a ramp has ended
   * - 3
     - ``hold``
     - Sets ``hold``, 1 holds the engine (6.4)
     - ``hold``
   * - 12:8
     - ``flow``
     - Flow of a start
     - Flow of the engine's last accepted start

A write to ``ENGINE_CONTROL`` with bit 0 clear starts nothing and clears
``rejected``. A rejected start is answered without ``error``, and an accepted
start clears ``rejected``. ``busy`` falls at the round boundary after the last
step's bank bits have flipped and its threshold move is done, or at the first
tick after a waiting lowering of ``high`` completes (6.1).

``done`` is set in the cycle in which ``busy`` falls at the end of a ramp, so no
read returns ``busy`` at 0 after a ramp before ``done`` is set. It stays set
until an accepted start, a write to ``ENGINE_CONTROL`` with bit 2 set or a core
reset clears it. Bit 2 acts on every write to ``ENGINE_CONTROL``, including one
that starts the engine, whatever the outcome of the start. A write with bit 2
clear leaves ``done``, so the write that clears ``rejected`` keeps a completion,
and a rejected start with bit 2 clear leaves it too. The first read of
``ENGINE_CONTROL`` after a core reset returns 0 in bit 2.

``hold`` is written by every write to ``ENGINE_CONTROL``, which sets it to bit 3
of the written data whatever the outcome of a start in the same write. Apart
from writes, only a core reset changes it, so it stays set when a held engine's
ramp ends. A write that starts the engine or clears ``rejected`` or ``done``
therefore keeps an engine held only if it carries bit 3 set. A write with bit 3
at 0 clears ``hold`` and has exactly the effect that it has in release 1.2 in
every other respect, so an engine that is never written with bit 3 set behaves
as in release 1.2. The other engine registers reset to 0.

8 Resets
========

8.1 Reset of one domain
-----------------------

Each reset pin is asynchronous. Its synchronizer asserts the domain's reset at
once and releases it on the second rising edge of the domain's clock, and the
registers clear at the first rising edge after assertion, so ``ltx_tvalid`` and
``fab_tx_valid`` fall at that edge. The word on the ``ltx_`` pins at the first
``clk_ltx`` edge after ``rst_ltx_n`` falls is transferred if ``ltx_tready`` is
high at that edge. A reset must be held low for at least 16 cycles of every
clock that it reaches: ``rst_core_n`` reaches all three clocks, and a line reset
reaches its own clock and ``clk_core``. A line clock may be stopped during such
a reset only while its own reset is held low, and that reset then ends after the
clock has run 16 cycles. While a domain is in reset, no port of that domain
accepts a transfer, and after it a port takes its first transfer on the third
rising edge of its clock after the reset pin rises. Line words are also dropped
until the end of a core reset has been seen in ``clk_lrx``, which takes at most
three ``clk_lrx`` edges after the core reset ends inside the block. The effect
of each reset alone is given below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_lrx_n``
     - Line words are dropped. The line receive FIFO is emptied on both sides
       and every flow's residue is cleared. Stored cells are still released
       and the egress is unaffected.
   * - ``rst_ltx_n``
     - ``ltx_tvalid`` is low. The playout runs on and its words are discarded, so
       the fills and the credit stay in step. When the reset ends, the FIFO
       starts empty and the 32-word lead applies again.
   * - ``rst_core_n``
     - Registers, flow state and credit are cleared, so every flow is disabled.
       Fabric cells are ignored and line words are dropped. A word already on
       the ``ltx_`` pins stays there until it is taken, and at most one more word
       follows it from the skid register, then ``ltx_tvalid`` falls. After the
       reset the 32-word lead applies again.

A reset is brought into every other domain through a synchronizer, on both of
its edges. Each FIFO pointer is cleared only some cycles after its own domain's
reset asserts, when the other side has seen the reset and stopped reading it.

8.2 Restart of a flow after a reset
-----------------------------------

A core reset leaves the far end with credit that the block no longer counts.
After the flow is configured again, its egress passes through Flush, in which
cells sent on the old credit are discarded, and then returns an absolute credit
that replaces the far end's balance.

9 Test mode
===========

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are 1,
one test clock drives ``clk_core``, ``clk_lrx`` and ``clk_ltx`` in phase, the
reset synchronizers are bypassed, and 16 scan chains shift from ``scan_in`` to
``scan_out``. Each chain lies in one clock domain.

10 Releases
===========

This document specifies release 1.4. Release 1.4 is release 1.3 with four faults
mended, in the rate tables, the absolute credit returns, the returns in a slot
with a threshold move and the length of the flush. It adds no port, register or
field. Release 1.3 is release 1.2's layout changed in metal alone (ECO 2). It
adds ``hold`` in bit 3 of ``ENGINE_CONTROL`` (6.4, 7.2) and changes nothing else
at the ports or in the registers. Release 1.2 is a new layout of the block whose
RTL carries ECO 1's patches as they were signed off in release 1.1, so its
function at the ports and in the registers is exactly release 1.1's. Its spare
cells add no port or register and change no behaviour. The spare flops sit on
the scan chains, which release 1.3 keeps, so in scan shift they shift like any
other flop of their chain.

Releases 1.0 to 1.3 differ from release 1.4 only in the points given below, and
behave as described here in every other respect.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Releases 1.1 and 1.2
     - Release 1.3
     - Release 1.4
   * - ``RAMP_TICK`` floor
     - Values below 64 act as 64
     - Values below 256 act as 256
     - Values below 256 act as 256
     - Values below 256 act as 256
   * - ``ENGINE_CONTROL`` bit 2
     - Reads 0 and is ignored on write
     - ``done``, as given in 7.2
     - ``done``, as given in 7.2
     - ``done``, as given in 7.2
   * - ``ENGINE_CONTROL`` bit 3
     - Reads 0 and is ignored on write
     - Reads 0 and is ignored on write
     - ``hold``, as given in 6.4 and 7.2
     - ``hold``, as given in 6.4 and 7.2
   * - Rate words from power-up and after a core reset
     - The old contents of the rate tables
     - The old contents of the rate tables
     - The old contents of the rate tables
     - 0 until written, as given in 7.2
   * - Absolute credits of Flush and Fill
     - Taken a round after the slot of entry
     - Taken a round after the slot of entry
     - Taken a round after the slot of entry
     - Taken in the slot of entry, as given in 5.2
   * - Return in a slot with a threshold move
     - Held back to the flow's next slot, and an absolute 0 still pending when
       the flush ends is lost
     - Held back to the flow's next slot, and an absolute 0 still pending when
       the flush ends is lost
     - Held back to the flow's next slot, and an absolute 0 still pending when
       the flush ends is lost
     - Taken in the slot, as given in 4.4
   * - Flush with ``DRAIN_CYCLES`` of 65505 to 65535
     - One round
     - One round
     - One round
     - 2048 rounds, as given in 5.2
