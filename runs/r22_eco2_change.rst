.. =============================================================
.. r22_eco2_change.rst
.. ECO 2 drawn, routed and signed off on r20's database
.. =============================================================

=====================================
r22: ECO 2 on Release 1.2's Database
=====================================

1 Command and Inputs
====================

ECO 2 adds the ``hold`` bit of each ramp engine (Interface Specification,
section 6.4) to release 1.2's final database of the release run r20 in metal
alone, with 1.2's spare cells. The run used main's working tree on a13a6e3 and
its two following commits, with ``build/dubline_hao`` a copy of r20's build
folder, on the 15-core host of r20 shared with the survey, the testbench work
and the checks of other jobs. The stages are those of ``eco/eco2.mk``::

    make -o build/dubline_hao/final.odb eco2-finish     change, window routing, final database
    make eco2-timing                                     slack through the change, both modes, SS and FF
    make eco2-timing ECO2_TIMING_DB=build/dubline_hao/final.odb ECO2_TIMING_DIR=build/eco2/timing_base
    make -o build/dubline_hao/final.odb eco2-views eco2-own-checks
    signoff run signoff/dubline_hao_eco2.toml -j 5

The change script (``eco/eco2_change.py``) finds registers by their RTL names
and every other net it needs by function, draws the logic with idle spares,
checks the function of every changed D pin by simulation, and writes the
list of used spares with their roles (``build/eco2/reports/spares_used.tsv``)
and of changed nets (``nets_changed.txt``).

2 Nets Found by Function
========================

Each reference function is written in the RTL's terms from register outputs
and ports, and compared with every net in the fanout of its registers on
random values at three densities. A candidate whose cone reads at most 20
leaves is then compared over every value of them. The table gives what the
script found on r20's database.

=========================  ============  ===========  ==========================
Function                   Net           Polarity     Compared over
=========================  ============  ===========  ==========================
write_control, engine 0    ``_035812_``  true         all values
write_control, engine 1    ``_032159_``  complement   all values
write_control, engine 2    ``_041237_``  true         all values
write_control, engine 3    ``_049993_``  complement   all values
run state, engines 0, 3    ``_066320_``, ``_066558_``  complement  all values
step begin, engine 0       ``_066322_``, ``_066321_``  both        all values
step begin, engines 2, 3   ``_066466_``/``_066465_``, ``_066559_``  all values
engine read data bit 3     ``_048398_``  complement   random, 39 leaves
core reset, active high    ``net2225``   true         all values, 14 tree nets
=========================  ============  ===========  ==========================

The engine read data's bit 3 feeds pin A1 of the answer cone's OA211
(``_100404_``), whose A2 is the complement of ``WAIT_ENGINE`` and
``wait_read`` (``_033993_``). The read-back term enters there, so it is
qualified by the engine read state as review item H1 asks, and one net
serves all four entries. Its 39-leaf cone is beyond the exhaustive limit;
equiv proves it (section 6).

The core reset is taken from the tree nets that buffers and inverters drive
below the reset's test-mode multiplexer, of the polarity that the hold flops'
NOR2 needs, by the driver nearest the hold flops: ``net2225`` (BUFx16f,
fanout 8, +236.0 ps setup at SS and +215.5 ps hold at FF in r21).

3 Gate Mapping and Spares
=========================

Each engine's ``hold`` flop is the idle spare flop of a ramp state cluster
nearest the engine's state registers. Only ``state_ramp_3`` lies within
reach (r21), so engines 2 and 3 take flops of ``state_ramp_1`` and
``state_ramp_2``, 36 to 51 um away. The gates are:

* hold next state: an AOI22 multiplexer of ``write_control`` and its
  complement with ``engine_data[3]`` and ``hold``, and a NOR2 with the
  buffered core reset;
* begin-step gate: where the netlist holds the step's begin condition (run
  state, tick pending, no reset) in both polarities and its loads drive only
  the state bits, a NOR2 of its complement and ``hold`` takes every load of
  it (engine 0). Otherwise the D pin of ``engine_state[e][0]`` takes
  D and not (run and hold) through an OAI21 and an inverter from one cluster
  (engines 1 to 3);
* read-back: NOR2 of each hold flop's QN and ``engine_read_hot[e]``'s QN, an
  OR of the four, NAND2 with ``engine_read_field[0]``, and a NAND2 and an
  inverter from one cluster into the OA211's A1.

A NAND2, NOR2 or XOR2 with its second input on the cluster's tie serves as an
inverter where a cluster has none left. Gates on an existing register path
take their spares first. The change uses 42 spares, as counted below.

=================  =======  ============================================
Master             Spares   Roles
=================  =======  ============================================
SDFHx1             4        hold flops
NOR2x1             11       hold reset, read-back terms and OR, step begin
NAND2x1            9        read-back, state decode, inverters
INVx1              8        inverters
AOI22xp5           4        hold multiplexers
OAI21xp5           3        begin-step gates
XOR2x2             2        inverters
BUFx2              1        core reset to the hold flops
HB1xp67            0        no new path needs a delay cell (section 5)
=================  =======  ============================================

The spares come from six logic clusters (``tile_3_4`` 10, ``tile_3_5`` 9,
``tile_4_4`` 7, ``tile_2_4`` 6, ``tile_4_5`` 3, ``tile_3_3`` 3) and three
state clusters. ``tile_3_4`` is used up and ``tile_3_5`` keeps one buffer;
the spare check lists what remains in each cluster.

4 Attempts
==========

Three drawings were routed and timed. The first two gated every engine at
the D pin; the third moved engine 0's gate off the start path.

=====  =====================================================  ==============  ==========
Try    Drawing                                                func setup SS   equiv
=====  =====================================================  ==============  ==========
1      D-pin gate everywhere, reset net by random values      -5.6 ps         fails
1b     as 1, reset net proved over all values                 +6.1 ps         passes
2      begin condition for engine 0, gate pairs in a cluster  +46.3 ps        passes
=====  =====================================================  ==============  ==========

In try 1 random values took ``_066468_`` for the core reset, a logic net
that equals it except for a rare product of ``engine_data`` bits. equiv named
the four hold flops unmatched and eight registers' next states different,
and the loaded path from ``engine_data[9]`` missed setup by 5.6 ps. The
script then compared every candidate of 20 leaves or fewer over all values
and took the reset only from the buffer tree.

In try 1b the worst path of the block ran from ``engine_data[9]`` through the
start logic into ``engine_state[2][0]``, whose OAI21xp5 sat 25 um from its
inverter and drove that wire: +6.1 ps against +156.5 ps before the change.
Try 2 keeps each OAI21 and its inverter in one cluster, and for engine 0 gates
the begin condition, which lies off the start path. For engines 1 to 3 the
begin condition either has one polarity only or also reaches other logic, so
they keep the D-pin gate; the script tests this by simulation before it
chooses.

5 Routing and Timing
====================

The 81 changed nets (38 new, 15 tie nets, 4 spare chain links and 24 signal
nets that gain or lose a pin) lose their wires and are routed again whole in
one window of 76 nets (five have fewer than two pins left), every other wire
held::

    window 1: 4.65 84.53 132.44 157.66 um, 76 nets, 61240 cells, 45682 held nets
    window_route: 76 nets in 1 windows, markers 0, pins not reached 0, nets without wires 0
    window_route: nets outside the change with other wiring: 0 of 93298
    window_route: 215 s, peak 5.15 GB in this session, 3.97 GB in a window session

No held wire covered a used spare's pin (r21 found none blocked), so no net
outside the change was routed again (H7). The same script on r20's database
and on the ECO's gives the worst slack of the block below.

==========================  ==========  ==========
Check                       r20 (1.2)   r22 (1.3)
==========================  ==========  ==========
func setup, SS              +46.8 ps    +46.3 ps
shift setup, SS             +81.8 ps    +80.6 ps
func hold, FF               +10.1 ps    +9.3 ps
shift hold, FF              +10.1 ps    +9.3 ps
==========================  ==========  ==========

At the D pins that the change lengthens, setup at SS and hold at FF move as
follows (func mode).

==============================  =============  =============  =============  =============
D pin                           setup, r20     setup, r22     hold, r20      hold, r22
==============================  =============  =============  =============  =============
engine_state[0][0]              +164.3         +157.0         +38.8          +38.9
engine_state[1][0]              +162.7         +92.5          +41.2          +60.5
engine_state[2][0]              +156.5         +46.3          +48.0          +67.9
engine_state[3][0]              +186.9         +134.7         +32.8          +49.3
entry_data[0..3][3]             +125.9..128.0  +116.5..118.5  +36.3..38.8    +36.3..38.8
hold flops' D                   --             +219.8..264.4  --             +103.0..138.3
==============================  =============  =============  =============  =============

Every new path holds at FF with 36 ps or more, so no delay cell was used.
``engine_state[2][0]`` is now the block's worst setup path at SS: its OAI21
and inverter lie in ``tile_4_5``, 30 um from the flop, since the two clusters
nearer the engines hold only two OAI21 gates. The hold loss of 0.8 ps on the
block's worst hold path comes from the rerouted nets; the path is not through
the change.

The worst paths of both final databases, from ``make paths`` (one mode and
corner a session, extracted wires), are set side by side below.

==============  ===============================================  ==========  ==========
Check           Endpoint                                         r20 (1.2)   r22 (1.3)
==============  ===============================================  ==========  ==========
func setup SS   ``u_ramp.engine_state[2][0]`` D                  +156.5      +46.3
func setup SS   ``u_reassembly.address_hot[8]`` D                +46.9       +46.5
func setup SS   ``u_reassembly.read_address[24][4]`` D           +46.8       +46.8
shift setup SS  ``u_pacer.g_flow[11].pacing_nonzero`` D (reset)  +81.8       +80.6
func hold FF    ``u_packer.g_bank[13].data[4]`` D                +10.1       +9.3
shift hold FF   ``u_packer.g_bank[13].data[4]`` D                +10.1       +9.3
==============  ===============================================  ==========  ==========

The packer's hold paths lie far from the change. Their data arrive as before
(258.8 and 259.0 ps), and their capture clock 1.0 ps later (required time
248.7 against 249.7 ps). No clock net or cell changed (frozen keeps the clock
tree), so the difference comes from the wiring near the clock nets, most
likely the core reset net ``net2225``, which was routed again across the
west half of the block. It was not traced further. The clock-tree check
reads the same kind of change: clk_core insertion 312.8 ps and skew 73.3 ps
at SS against r20's 311.4 and 72.1 ps.

6 Sign-off
==========

``signoff run signoff/dubline_hao_eco2.toml -j 5`` on try 2's final database
passed 28 checks, among them equiv (6 of 6, the patched RTL's synthesis
against the ECO's netlist), rtl, gatesim (24 of 24), bench (17 of 17),
mutants, coverage, slack (42 of 42), clocks (16 of 16), routing, lvs and
drc. The goals held: cells added, removed, resized and moved 0, nets
rerouted 81. Two checks failed:

* frozen, on the layer list: the configuration named the layers allowed to
  change where the check takes the layers that must not. With the kept
  layers V0, V7 to V9, M8, M9 and Pad, frozen passes (ports, pins, outline,
  base layers and clock tree unchanged).
* record: ``runs/signoff.csv`` had no row for ``dubline_hao_eco2``; the
  release run records one.

The own spare check then found all 24 spare flops marked untouchable: the
script had set the flag on every spare cell after the edit, where 1.2 keeps
spare flops open to the tree builder and hold repair. The script now gives
each spare its own flag back, and the spare check passes (42 spares used,
576 idle, clock offsets within -1.7 ps of the leaf mean at FF, chain links
+15.5 ps or more at FF).

The whole sign-off run of the rebuilt database at 8c8d233, with the
corrected layer list and the faults of the ECO's own checks::

    signoff run signoff/dubline_hao_eco2.toml -j 4 --record --out build/eco2/signoff/full
    PASS  frozen       12 of 12 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 759 s
    PASS  slack        42 of 42 items passed, 494 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       3 of 3 items passed, 203 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dubline_hao_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

It ran from 05:47 to 06:33 UTC beside the release run r23's early stages.
The four release-only faults were not planted in this run; r23 runs with
``--release``. Planted by hand on copies of r22's final database, with each
entry's build and command lines of ``signoff/dubline_hao_eco2.toml``, all four
made their check fail with the text the entry expects
(``spares_input_untied``, ``hold_buffers_oversized``,
``hold_buffers_spare_named`` and ``scan_chain_cut``).

7 Not Checked
=============

The TT corner was not read by the ECO's timing script (sign-off's corners
check covers it). Pin access was judged by r21's method only for on-track
default vias.
