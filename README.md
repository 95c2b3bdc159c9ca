# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Routed dubline_hao, run r10](runs/r10_routed.png)

The block is **signed off**: the whole `signoff` run of the final database
(`signoff run signoff/dubline_hao.toml --record`, `build/signoff/full3`) ends
**SIGNOFF PASS**, with 29 checks passed and frozen, antenna, rebuilt, levels
and record not applicable, and the release run of the same database
(`signoff run signoff/dubline_hao.toml --release`, `build/signoff/release`)
ends **SIGNOFF PASS** with every release fault seen to fail. The own checks
pass on the same database. The pending list is empty.

Both come from run r10 (`runs/r10_release.rst`), the release run: a fresh clone
of commit 3af905f built to global routing (as r09), routed on 14 threads with
no router marker, and finished with the ECO, finish and GDS stages of e23761f
and 6a5c399; the views and sign-off runs are of commit 9ebbc9e, whose changes
since 6a5c399 are documents and the pending list only. The run is pieced from
make targets over three sessions in one clone and build folder, not one
unbroken `make signoff` (section 9 of the record).

Func setup +23.7 ps at SS, func and shift hold +6.4 ps at FF and shift setup
+71.9 ps at SS, with no electrical miss.

## Releases

The releases are listed in the table below.

| Release | Content | Commit | Database | Verdict |
|---|---|---|---|---|
| 1.0 | The block as specified, tick floor 64 | RTL 79024ff, flow of 97ae5ee (records) | r10; rebuilt unchanged in r12 | Signed off: SIGNOFF PASS in r10's whole and release runs, and in r12's whole run of the rebuilt database |
| 1.1 | ECO 1 on the routed database of 1.0: tick floor 256, a `done` flag per engine (`ENGINE_CONTROL` bit 2) | in progress (eco/ from c8cdaef) | r13, routed, hold not repaired | Not signed off: a partial sign-off run of the routed ECO database fails slack on one hold path (-1.5 ps at FF); the whole run has not run |

Release 1.1 is made as an ECO. The RTL, scripts and database of 1.0 stay
frozen, and `eco/` holds the patch of the RTL (`eco/rtl.patch`), the patch of
the testbench and model (`eco/bench.patch`), which make applies to a copy in
`build/eco1/src`, and the ECO's scripts. Its sign-off configuration is
`signoff/dubline_hao_eco1.toml`, with the same locked limits. The state of
release 1.1 is given below.

| Step | State |
|---|---|
| Interface specification (`doc/interface.rst`, section 10) and review rows E1 to E3 | done |
| Patched bench, mutants and coverage (`make eco-function`) | bench 17 of 17 items, 96.7% and 95.0% of mutants, 99.66% of lines and 99.31% of branches |
| Netlist patch, new flops and placement (`make eco-place`) | r13 on r12's final database: 376 cells added, 195 removed, 24 changed, no old cell moved; the four flops in chain 3 on ungated leaves of their engines |
| Window routing (`eco/window_route.tcl`, E1) | proved on the 24 nets of r10's trial (r11: 0 markers, 5.4 minutes, 0 other nets changed); ECO 1 (r13): 1,060 nets in one window, 0 router markers, 587 s on 14 threads, 6.3 GB, 0 of 93,068 other nets changed |
| Checks of the routed ECO database (r13) | equiv, routing, electrical and placement pass; slack fails on one hold path, -1.5 ps at FF in both modes (new scan link); func setup +13.7 ps at SS; own layout checks pass |
| Hold repair (`make eco-repair`) | fails: its window route keeps 2 to 3 M1 markers at the delay cells |
| `[frozen]` table, whole sign-off run, views of 1.1, `make signoff` for both releases | not done |
| Hand-off SDCs that read in plain OpenSTA (`make views`) | written for 1.0's rebuilt database |

## Targets and results

The table gives each target of the specification against the figure of run r10
(stages of 3af905f to global routing, ECO and later stages of 6a5c399; whole
sign-off run `full3` and release run `release` of 9ebbc9e, own checks on the same
`final.odb`), unless another run is named.
Sign-off figures come from extracted parasitics of the routed block.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS +23.7 ps at SS in func (r08: -12.7 ps) | r10 full3 |
| Line clocks | 2222.222 ps | met in func and shift | r10 full3 |
| Setup and hold at SS and FF, both modes | slack >= 0 | func: setup +23.7 ps at SS, hold +6.4 ps at FF; shift: setup +71.9 ps at SS, hold +6.4 ps at FF | r10 full3 |
| Hold buffers | under 10% of standard-cell area | 4.50% (694.7 um2 in 6,807 delay cells) | r10, make check-layout |
| Insertion delay per domain | at most 350 ps | 320.7 ps clk_core, 312.8 ps clk_lrx, 312.9 ps clk_ltx at SS | r10, make check-layout |
| Skew per domain, macro pins included | at most 80 ps | 70.3 ps clk_core, 13.9 ps clk_lrx, 32.3 ps clk_ltx at SS | r10, make check-layout |
| Test clock in shift | every clk_scan arrival in one 80 ps window at SS and FF | 70.3 ps at SS, 60.6 ps at FF | r10, make check-layout |
| Outline | rectangle, height 1.5 x width; die at most 39,200 um2 | core 157.68 x 237.60 um, 1.507; die 162.00 x 241.92 um, 39,191 um2 | r10 |
| Utilization | 56% | 57.1% | r10, make check-layout |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7, no open or short, no routing rule broken; 0 router markers at the end of detailed routing | r10 full3 |
| SLVT share | at most 35% of cells | 3.9% of cells, 5.1% of cell area | r10, make check-layout |
| Static IR drop | within 3% per rail | 1.66% VDD (11.6 mV), 1.32% VSS (9.2 mV) (estimate: typical-only macro power) | r10 full3 |
| DRC, LVS | no marker beyond a stock block's | no marker in a judged rule (55,935 in 16 rules that stock blocks break too, in 85 of 425 windows); LVS passes | r10 full3 |
| Placed cells | about 50,000 | 92,793 at RAMP_ENGINES = 4, the low end of its range | r10 |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 80,972 | r10 full3 |
| Power | (no limit) | 93.5 mW on the workload, 65.9 mW of it in the macros (estimate) | r10 full3 |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains of 842 to 1,364 flops hold all 20,828 scan flops; every chain shifts in the final netlist | r10, make scan-shift |
| Four-state simulation | no control output unknown after reset | passes on the final netlist (Icarus) | r10, make four-state |
| Register-level proof against the RTL | every register and output | 20,924 registers, 615 outputs and 1,407 macro inputs proved | r10 full3 |
| Throughput figures | >= 1000 each | line_rx 1000, line_tx 1000, fabric_rx 1000 words or cells per kcycle | r10 full3 |
| Testbench and netlists | every run passes | bench 17 of 17 items; gatesim on the synthesized and final netlists, 24 of 24 | r10 full3 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0%, 2 survivors, argued equivalent by reading | r10 full3 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | r10 full3 |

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

Open:

- The release run is not one unbroken `make signoff`: r10 ran it on one clone and build folder over three sessions, detailed routing on 14 threads by its own command, and the later stages one by one (`runs/r10_release.rst`, section 9). `make signoff` from an empty build folder takes about 7.5 hours on this host and has not been run end to end at the released commit.
- The placement ECO with incremental routing (`make eco-route`) did not finish on this block on a 48 GB machine with the router on the whole die (`runs/r10_release.rst`, section 9; `runs/r07_eco_trial.rst`). Its routing now runs in windows (`eco/window_route.tcl`): on r12's routed database the 24 nets of that trial routed in 5.4 minutes with no router marker and no other net changed (`runs/r11_window_route.rst`). The kit's DRC deck has not run on that result.
- The placed-cell figure is about 85% above the specification's estimate of 50,000.
- Release 1.1 (ECO 1) is routed but not repaired or signed off (see Releases and `runs/r13_eco1.rst`).
- Each session of this work has started on a new machine with an empty build
  folder, so `make signoff` for both releases has not run in one clone and
  build folder. Rebuilding 1.0 took about five hours (r12).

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
call and, beside it, the flow through global placement with the floorplan check
and `signoff --early` on the placed database. `THREADS` is split between the
two halves, and the target fails if either fails.

`make signoff THREADS=8` rebuilds the block from the checkout to GDS and views,
runs the whole `signoff` run and then the own checks (`make check-layout
scan-shift four-state`); `SIGNOFF_FLAGS=--record` makes its sign-off run renew
`runs/signoff.csv`. It took about four and a half hours on the host of r08. On
the slower host of r09 and r10 the stages to global routing took 1.9 hours,
detailed routing 4.8 hours on 14 threads, and the ECO, GDS, views and own
checks about an hour, beside the sign-off run. The flow stages are `make synth
floorplan pdn scan global-place place cts stitch cts-repair groute droute eco
finish gds views`; each writes its database to `build/dubline_hao/` and reruns
only when the content of its inputs changes. `THREADS` pins the thread count
of every stage except detailed routing, which runs on its own pinned
`ROUTE_THREADS` (14; resident peak 45.3 GB in r10, without swap). Detailed
routing must run alone on a 48 GB machine. The `eco` stage is the threshold
ECO on the routed database: it swaps cells on the func paths below the setup
margin, and drivers of nets over the slew limit, to their SLVT twins, which
have the same outline and pins, so no wire changes; a second session takes
back any swap on a shift hold path below the floor. `make gds` streams from a
copy of the DEF in which short wire segments stand alone (`flow/def_stream.py`),
since KLayout joins them and loses metal. `make eco-route` is the placement ECO
with routing in windows, beside the chain (`runs/r11_window_route.rst`).

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make, Python 3, ImageMagick
(`convert`, for the report's small picture), and the ASAP7 platform under
`$FLOW_HOME` (`/opt/orfs/flow`).
