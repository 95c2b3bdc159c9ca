# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Routed dubline_hao, release 1.2, release run r20](runs/r20_release_12.png)

Releases 1.0, 1.1 and 1.2 are **signed off**. In the release run r14
(`runs/r14_release_11.rst`), the whole `signoff` runs of release 1.0's and
release 1.1's final databases each ended **SIGNOFF PASS** with 29 checks
passed. In the release run r20 (`runs/r20_release_12.rst`), one `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` on a fresh clone of 6426f21, with
an empty build folder and no swap file, built release 1.2 from RTL to GDS
and views in one session (3 h 10 min 43 s), and its whole `signoff` run
ended **SIGNOFF PASS** with 28 checks passed (lock, frozen, antenna,
rebuilt, levels and record not applicable). The own checks and the checks
of every view passed in the same run.

* Detailed routing of 1.2 took 1 h 34 min on 14 threads in r20, with 0
  markers at the end and a router peak of 31,753 MB (sampled peak 30.9 GiB).
  The same input took 2 h 51 min and 3 h 10 min on the slower hosts of r17
  and r18.
* `lock` reads N/A in a clone outside the folder of the locked files. A
  second run on the same final database from this checkout, `signoff run
  signoff/dubline_hao.toml --release` (fa0cb19, the flow of 6426f21), ended
  **SIGNOFF PASS** with 30 checks passed: lock, record and all 9 faults,
  the 6 release-only ones among them (`runs/r20_release_12.rst`, section 9).

## Releases

The releases are listed in the table below, each with the commit and the
command that rebuild it.

| Release | Content | Rebuild | Verdict |
|---|---|---|---|
| 1.0 | The block as specified, tick floor 64 | `git checkout d62ca0d && make signoff THREADS=8` (release 1.0 in `build/dubline_hao`) | Signed off: SIGNOFF PASS in r10, r12 and the release run r14 |
| 1.1 | ECO 1 on 1.0's routed database: tick floor 256, a `done` flag per engine (`ENGINE_CONTROL` bit 2) | the same command at d62ca0d (release 1.1 in `build/eco1`, `make eco-finish eco-views`) | Signed off: SIGNOFF PASS in the release run r14 |
| 1.2 | A new base layout: 1.1's function in the RTL (RTL freeze c890611), 744 spare cells for metal-only changes, detailed routing within the machine | `git checkout 6426f21 && make signoff THREADS=8` (release 1.2 in `build/dubline_hao`) | Signed off: SIGNOFF PASS in the release run r20, own checks and views pass; SIGNOFF PASS with `--release` on the same database |

Release 1.2 applies ECO 1's signed-off patches verbatim to the RTL, model
and testbench (c890611), so its function is exactly 1.1's (`doc/interface.rst`,
section 10). The testbench gains the one item that 1.1 left open, a start
refused because another engine owns the flow, written with bit 2 set; a hand
mutant that lets bit 2 bypass the ownership test fails it and passed the old
testbench (18c6e92). Main no longer builds ECO 1: `eco/eco.mk` keeps what a
later change reuses, window routing (`make window-route`) and the `[frozen]`
table generator with its check (`make frozen-table frozen-check`).

The spare cells (`flow/spares.tcl`, specification section 10) are placed
after global placement: a logic cluster (two NAND2, two NOR2, two inverters,
AOI22, OAI21, XOR2, BUFx2 and two tie cells, 0.92 um2) in each of the 54
tiles of a 26.4 um grid and in each of the two channels and the pin strip,
and a state cluster (two scan flops and two HB1xp67, 0.89 um2) in the 12
tiles of the ramp engines, the configuration agent and the pacer. Every gate
input is on its cluster's tie cell and every output is open; each spare flop
is on its unit's ungated clock net, the scan enable and a chain. In r16 they
take 63.0 um2 of the 70 um2 allowed, and planned utilization rises from
56.28% to 56.45%. The own spare check (`make check-spares`) checks count, mix,
area, coverage, ties, leaves, chains, clock offsets and chain-link hold at FF.
On r16's repaired clock-tree database it passes: the spare flops' clock
arrivals lie within +1.2 ps of their leaves' means at FF, their 48 chain links
hold with +15.3 ps or more, and the largest Manhattan distance from a standard
cell to a logic cluster is 26.4 um in the tiles, 22.8 um in the line transmit
strip and 21.2 and 19.2 um in the two channels. On the final database of the
release run r20 the check passes with the same 744 cells and 63.03 um2, clock
offsets within -1.7 ps of the leaf mean at FF, chain links at +14.5 ps or
more at FF, and largest distances of 26.4 um in the tiles, 22.8 um in the
strip and 21.5 and 19.2 um in the channels.

![Spare clusters of r20's final database: logic in tiles blue, in channels and strip green, state red](runs/r20_spares.png)

Detailed routing of 1.0 took 3.9 to 4.8 hours at a resident peak of 44.7 to
45.3 GB. The probes of r15 (`runs/r15_route_diagnosis.rst`) traced the memory
to the fixed shapes every routing worker loads: 3.5 million packed V1 cuts in
the rails' via arrays and 120,702 filler and decap cells placed before
routing. Release 1.2 takes the rail cuts at a 1.08 um pitch and places fill
after routing, as the kit's stock flow does. On 1.0's routing input the first
pass then peaked at 25.3 GB instead of 38.1 GB, with 14% less CPU time and
the same number of markers.

## Targets and results

The table gives each target of the specification against release 1.0's figure of run r10
(stages of 3af905f to global routing, ECO and later stages of 6a5c399; whole
sign-off run `full3` and release run `release` of 9ebbc9e, own checks on the same
`final.odb`), unless another run is named, against release 1.1's figure of
the release run r14 (commit cca4567), and against release 1.2's figure of the
release run r20 (commit 6426f21).
Sign-off figures come from extracted parasitics of the routed block.

| Target | Limit | Release 1.0 | Run | Release 1.1 (r14, `build/eco1/signoff/full` and own checks) | Release 1.2 (r20, `build/signoff/full` and own checks) |
|---|---|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS +23.7 ps at SS in func (r08: -12.7 ps) | r10 full3 | setup WNS +13.6 ps at SS in func | setup WNS +46.8 ps at SS in func |
| Line clocks | 2222.222 ps | met in func and shift | r10 full3 | met in func and shift | met in func and shift |
| Setup and hold at SS and FF, both modes | slack >= 0 | func: setup +23.7 ps at SS, hold +6.4 ps at FF; shift: setup +71.9 ps at SS, hold +6.4 ps at FF | r10 full3 | func: setup +13.6 ps at SS, hold +6.4 ps at FF; shift: setup +54.5 ps at SS, hold +6.4 ps at FF | func: setup +46.8 ps at SS, hold +10.1 ps at FF; shift: setup +81.8 ps at SS, hold +10.1 ps at FF |
| Hold buffers | under 10% of standard-cell area | 4.50% (694.7 um2 in 6,807 delay cells) | r10, make check-layout | 4.49% (694.8 um2 in 6,809 delay cells) | 4.12% (635.2 um2 in 6,224 delay cells, 24 idle spares set apart) |
| Insertion delay per domain | at most 350 ps | 320.7 ps clk_core, 312.8 ps clk_lrx, 312.9 ps clk_ltx at SS | r10, make check-layout | 321.7 ps clk_core, 312.8 ps clk_lrx, 312.9 ps clk_ltx at SS | 311.4 ps clk_core, 301.9 ps clk_lrx, 294.8 ps clk_ltx at SS |
| Skew per domain, macro pins included | at most 80 ps | 70.3 ps clk_core, 13.9 ps clk_lrx, 32.3 ps clk_ltx at SS | r10, make check-layout | 70.3 ps clk_core, 13.9 ps clk_lrx, 32.3 ps clk_ltx at SS | 72.1 ps clk_core, 27.3 ps clk_lrx, 28.0 ps clk_ltx at SS |
| Test clock in shift | every clk_scan arrival in one 80 ps window at SS and FF | 70.3 ps at SS, 60.6 ps at FF | r10, make check-layout | 70.3 ps at SS, 61.7 ps at FF | 72.1 ps at SS, 67.9 ps at FF |
| Outline | rectangle, height 1.5 x width; die at most 39,200 um2 | core 157.68 x 237.60 um, 1.507; die 162.00 x 241.92 um, 39,191 um2 | r10 | unchanged (frozen passes); die 39,191 um2 | as 1.0; die 39,191 um2 |
| Utilization | 56% | 57.1% | r10, make check-layout | 57.2% | 57.1% measured, 56.5% planned |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7, no open or short, no routing rule broken; 0 router markers at the end of detailed routing | r10 full3 | as 1.0; the ECO windows ended with 0 router markers | as 1.0; 0 router markers at the end of detailed routing (1 h 34 min, router peak 31,753 MB); the ECO windows ended with 0 markers |
| SLVT share | at most 35% of cells | 3.9% of cells, 5.1% of cell area | r10, make check-layout | 3.9% of cells, 5.1% of cell area | 4.1% of cells, 5.3% of cell area |
| Static IR drop | within 3% per rail | 1.66% VDD (11.6 mV), 1.32% VSS (9.2 mV) (estimate: typical-only macro power) | r10 full3 | 1.66% VDD (11.6 mV) | 1.82% VDD (12.7 mV) (estimate) |
| DRC, LVS | no marker beyond a stock block's | no marker in a judged rule (55,935 in 16 rules that stock blocks break too, in 85 of 425 windows); LVS passes | r10 full3 | no marker in a judged rule (56,019 in the 16 stock rules, 85 of 425 windows); LVS passes | no marker in a judged rule (55,292 in the 16 stock rules, 85 of 425 windows); LVS passes |
| Placed cells | about 50,000 | 92,793 at RAMP_ENGINES = 4, the low end of its range | r10 | 92,976 | 92,755 (744 spares included) |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 80,972 | r10 full3 | 81,166 | 81,166 |
| Power | (no limit) | 93.5 mW on the workload, 65.9 mW of it in the macros (estimate) | r10 full3 | 93.55 mW on the workload (estimate) | 93.59 mW on the workload (estimate) |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains of 842 to 1,364 flops hold all 20,828 scan flops; every chain shifts in the final netlist | r10, make scan-shift | 16 chains hold all 20,832 scan flops; every chain shifts in the final ECO netlist | 16 chains hold all 20,856 scan flops; every chain shifts in the final netlist |
| Four-state simulation | no control output unknown after reset | passes on the final netlist (Icarus) | r10, make four-state | passes on the final ECO netlist | passes on the final netlist |
| Register-level proof against the RTL | every register and output | 20,924 registers, 615 outputs and 1,407 macro inputs proved | r10 full3 | passes against the patched RTL | equiv and rtl pass against the folded RTL |
| Throughput figures | >= 1000 each | line_rx 1000, line_tx 1000, fabric_rx 1000 words or cells per kcycle | r10 full3 | 1000 each | 1000 each |
| Testbench and netlists | every run passes | bench 17 of 17 items; gatesim on the synthesized and final netlists, 24 of 24 | r10 full3 | patched bench 17 of 17 items; gatesim 24 of 24 on the synthesized and final ECO netlists | bench 17 of 17 items; gatesim 24 of 24 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0%, 2 survivors, argued equivalent by reading | r10 full3 | 96.7%, 95.0%, the same 2 survivors | 96.7%, 95.0%, the same 2 survivors |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | r10 full3 | 99.66% of lines, 99.31% of branches | 99.66% of lines, 99.31% of branches |
| Spare cells | at most 70 um2; a logic cluster in every tile, channel and strip | none | -- | none | 744 cells in 69 clusters, 63.03 um2; largest distance to a cluster 26.4 um (tiles), 22.8 um (strip), 21.5 and 19.2 um (channels) |
| Detailed routing | within 2 hours and 32 GB resident, no marker at the end, no swap | 4.7 hours at 45.3 GB, 0 markers | r10 | window routing only | 1 h 34 min at a router peak of 31,753 MB (sampled 30.9 GiB), 0 markers, no swap |

## Status

Closed:

- RTL of every unit at full size, frozen at commit 79024ff: 32 flows, nine macros behind wrappers with their own models, RAMP_ENGINES = 4.
- Interface specification, specification with floorplan and clocking, integration notes, hand-off notes and the design review table (R1 to R13, C1 to C6).
- Reference model and self-checking testbench of twelve runs; mutants and coverage run in CI beside the flow to global placement.
- Flow from RTL to GDS: synthesis that keeps every register's RTL name and ties each load on its own, a frozen outline, a power grid of crossing straps with macro grids sized per macro, scan flop swap, placement, clock trees with the SRAM clock offset and line trees delayed to the core tree's insertion, scan stitching, repair in both modes with the clock gates' enable free, shift-mode repair at global route, routing, fill, GDS and hand-off views (`make views`).
- Own checks, each seen to fail once and each with a planted fault in the sign-off configuration: floorplan and chains, insertion delay and skew in func and the test clock's window in shift, hold-buffer area with the hand-off report by mode, domain pair and macro, SLVT share, scan shift simulation and four-state simulation. All pass on r10.
- Closed since r06: shift hold and shift output hold, tie-net slew, the grid's DRC rules at its via stacks, static IR drop and the register-level proof; closed in r10: func setup at SS (+23.7 ps), signal slew at SS (no miss), and the routing and DRC misses of the ECO stage's dropped router patches (extraction in a session of its own, e23761f).
- Sign-off: SIGNOFF PASS in the whole run `full3` and in the release run `release`, both of r10's rebuilt final database.
- Hand-off views of r10 (`make views`), each passing its check, and the hold-buffer report (`runs/r10_hold_buffers.rst`).

Closed in r14: the hold repair of ECO 1, release 1.1's final database, views
and `[frozen]` table, and `make signoff` for both releases, with SIGNOFF PASS
for each.

Closed for release 1.2: the RTL freeze with ECO 1 folded in (c890611), the
testbench item for a refused start with bit 2 set (bench 17 of 17, mutants
96.7% and 95.0%, coverage 99.66% of lines and 99.31% of branches), the spare
stage and spare check, the routing diagnosis of r15, and the release run r20:
one `make signoff` from an empty build folder on a fresh clone, in one
session, ending SIGNOFF PASS with every own check and view check passing.
Detailed routing in r20 met the routing goal on its host: 1 h 34 min on 14
threads, a router peak of 31,753 MB, 0 markers, no swap file. A fresh
synthesis of the folded RTL counts 81,175 cells in the flow's count (80,981
for 1.0) and 81,166 in the sign-off command's (80,972 for 1.0).

Open:

- The routing goal's time half depends on the host. The same routing input
  and thread count took 2 h 51 min on r17's host and 3 h 10 min on r18's,
  and 1 h 34 min on r20's, with the same markers in every pass. Iterations
  1 and 2 take over half of it, since they reroute every worker that holds
  a first-pass marker. The second and third attempts
  (`runs/r19_route_attempts.rst`) address those markers: half the M2-to-M5
  via stacks (`PDN_M5_PITCH` 10.8), and one site of padding on the pin-dense
  masters at legalization (`PLACE_PAD_PIN_DENSITY` 30, off by default).
  Their route probes on r20's host (r19, section 4): attempt three took 17%
  off the router's time through iteration 1 and 2% off its markers;
  attempt two took 9.6% off the first pass's markers and 9% off its time.
  Neither was routed to the end, and both settings stay off.
- `make signoff` does not pass `--release`, so its sign-off run leaves out
  the 6 release-only faults; they were planted in the separate `--release`
  run of r20, and `--release` refuses `--only`.
- Planned utilization on the final database is 56.5%, at the edge of its
  band of 56 plus or minus 0.5.
- `make check-layout` now includes the spare check, so it fails on the
  databases of releases 1.0 and 1.1, which hold no spares.
- The clock-tree check's guard on its corners compared the loaded corners with
  themselves, because `flow/load.tcl` sets the same variable; it now keeps its
  own list, and with only FF loaded it fails as it should. The release 1.0 and
  1.1 runs of the check loaded both corners, so their figures stand.
- The sign-off drc check samples 85 of the die's 425 windows.
- The placed-cell figure is about 85% above the specification's estimate of 50,000.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural models of the macros and of the clock-gate cell |
| `model/` | Reference model used by the testbench scoreboard |
| `tb/` | Self-checking top-level testbench; `tb/gate/` holds the netlist simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks: floorplan and chains, clock trees in both modes, hold buffers with the hand-off report by mode, domain pair and macro, Vt mix, scan shift and four-state simulation |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tests/cases/` | Scripts that plant a fault in a copy of the build, one for each own check, named by the `[[fault]]` entries of the sign-off configuration |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run table, run records and pictures |

## Build and test

The test command, which CI runs, is:

    make ci THREADS=8

It runs the lock, design, bench, mutants and coverage checks in one `signoff`
call and, beside it, the flow through global placement and the spare stage,
with the floorplan check and `signoff --early` on the database with spares. `THREADS` is split between the
two halves, and the target fails if either fails.

`make signoff THREADS=8` rebuilds release 1.2 from the checkout to GDS, and
then runs two jobs side by side: the whole `signoff` run of the final
database (which reads the database, the GDS and the synthesis netlist), and
the hand-off views (`make views`, three at a time on two threads each)
followed by the own checks (`make own-checks`: layout with the spares, scan
shift, four-state and the hand-off SDCs). `SIGNOFF_FLAGS=--record`
makes the sign-off run renew `runs/signoff.csv`. Releases 1.0 and 1.1 are
rebuilt at commit d62ca0d, whose `make signoff` builds and signs off both. The flow stages are `make synth
floorplan pdn scan global-place spares place cts stitch cts-repair groute droute eco eco-route
finish gds views`; each writes its database to `build/dubline_hao/` and reruns
only when the content of its inputs changes. `THREADS` pins the thread count
of every stage except detailed routing, which runs on its own pinned
`ROUTE_THREADS` (14; resident peak 31,753 MB by the router's count in r20,
without swap, against 45.3 GB for release 1.0 in r10). Detailed routing
should run alone on a 48 GB machine. Two ECO stages follow routing:

- The `eco` stage is the threshold ECO on the routed database. It swaps cells
  on the func paths below the setup margin, and drivers of nets over the slew
  limit, to their SLVT twins. These have the same outline and pins, so no wire
  changes. A second session takes back any swap on a shift hold path below
  the floor.
- The `eco-route` stage is the repair ECO, which `finish` now reads (since
  r17). It buffers a net over the slew limit beside a driver that has no
  twin, and repairs hold in both modes. It does so once with SS and FF loaded
  and once with FF alone, as sign-off reads the port delays. It then routes
  the changed nets in windows (`runs/r11_window_route.rst`,
  `runs/r17_route_and_repair.rst`).

`make gds` streams from a copy of the DEF in which short wire segments stand
alone (`flow/def_stream.py`), since KLayout joins them and loses metal.

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make, Python 3, ImageMagick
(`convert`, for the report's small picture), and the ASAP7 platform under
`$FLOW_HOME` (`/opt/orfs/flow`).
