# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Routed dubline_hao, run r08](runs/r08_routed.png)

The block is **not signed off**. Run r08 rebuilt it from the frozen RTL with the
closure fixes, routed it with no router violation and judged it by a whole
`signoff` run in both modes at SS, TT and FF (`build/signoff/r08b`, figures in
`runs/signoff.csv`, record in `runs/r08_route.rst`), which ends `SIGNOFF FAIL` with 24 checks passed. It ran with the pending list of r06, and
the ir, drc, slack and clocks checks failed only on rows with nothing left under
them (shift hold, output hold, clock slew, the grid's DRC rules and IR drop).
Those rows are now removed. The run was not repeated with the new list.
Two items stay open, each in `signoff/pending` with its figure: func setup at
SS (-12.7 ps on 3 endpoints) and signal slew at SS (0.379 ns against 0.32 ns on
56 pins after routing). The RTL is frozen at commit 79024ff.

Run r10 (`runs/r10_release.rst`) completed r09's clone: detailed routing on 14
threads with no marker left, the threshold ECO (nothing to swap: func setup
+23.7 ps at SS, hold +6.4 ps at FF, no slew violator, on extracted wires), GDS,
views and a whole sign-off run, whose verdict is still to be added here.

Run r09 (`runs/r09_release_attempt.rst`) is `make signoff THREADS=8` on a fresh
clone of commit 3af905f, with the fixes for both items and the threshold ECO in
the chain. It reached detailed routing with func setup +37.5 ps at SS and no
electrical violator on global routes, and was stopped there with the session:
on its host the whole flow needs about nine hours. It has no sign-off verdict,
so the figures below remain r08's.

## Targets and results

The table gives each target of the specification against the figure of run r08
(flow of commit 512112c on the routed database of 7dc818d, see `runs/r08_route.rst`),
unless another run is named. Sign-off figures come from extracted parasitics of
the routed block.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS -12.7 ps at SS in func on 3 endpoints, TNS -15.3 ps (r06: -3.7 ps) | r08 sign-off run |
| Line clocks | 2222.222 ps | met in func and shift | r08 sign-off run |
| Setup and hold at SS and FF, both modes | slack >= 0 | func: setup -12.7 ps at SS, hold +6.5 ps at FF; shift: setup +97.4 ps at SS, hold +6.5 ps at FF | r08 sign-off run |
| Hold buffers | under 10% of standard-cell area | 4.50% (693.4 um2 in 6,794 delay cells) | r08, make check-layout |
| Insertion delay per domain | at most 350 ps | 324.8 ps clk_core, 305.4 ps clk_lrx, 307.0 ps clk_ltx at SS | r08, make check-layout |
| Skew per domain, macro pins included | at most 80 ps | 72.9 ps clk_core, 13.9 ps clk_lrx, 31.6 ps clk_ltx at SS | r08, make check-layout |
| Test clock in shift | every clk_scan arrival in one 80 ps window at SS and FF | 72.9 ps at SS, 60.6 ps at FF (r06: 177.5 and 135.6) | r08, make check-layout |
| Outline | rectangle, height 1.5 x width; die at most 39,200 um2 | core 157.68 x 237.60 um, 1.507; die 162.00 x 241.92 um, 39,191 um2 | r08 |
| Utilization | 56% | 57.0% | r08, make check-layout |
| Routing layers | signals M1 to M7, M8 and M9 power | met, 0 router violations, no signal wire above M7 | r08 sign-off run |
| SLVT share | at most 35% of cells | 3.8% of cells, 5.1% of cell area | r08, make check-layout |
| Static IR drop | within 3% per rail | 1.66% VDD (11.6 mV), 1.32% VSS (estimate: typical-only macro power) | r08 sign-off run |
| DRC, LVS | no marker beyond a stock block's | no judged marker (55,581 markers in rules that stock blocks break too, not judged); LVS passes | r08 sign-off run |
| Placed cells | about 50,000 | 92,355 at RAMP_ENGINES = 4, the low end of its range | r08 |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 80,972 | r08 sign-off run |
| Power | (no limit) | 93.5 mW on the workload, 65.9 mW of it in the macros (estimate) | r08 sign-off run |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains of 842 to 1,364 flops hold all 20,828 scan flops; every chain shifts in the final netlist | r08, make scan-shift |
| Four-state simulation | no control output unknown after reset | passes on the final netlist (Icarus) | r08, make four-state |
| Register-level proof against the RTL | every register and output | 20,876 registers, 615 outputs and 1,407 macro inputs proved | r08 sign-off run |
| Throughput figures | >= 1000 each | line_rx 1000, line_tx 1000, fabric_rx 1000 words or cells per kcycle | r08 sign-off run |
| Testbench and netlists | every run passes | 12 runs on the RTL; gatesim on the synthesized and final netlists, 24 of 24 | r08 sign-off run |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0%, 2 survivors, argued equivalent by reading | r08 sign-off run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | r08 sign-off run |

## Status

Closed:

- RTL of every unit at full size, frozen at commit 79024ff: 32 flows, nine macros behind wrappers with their own models, RAMP_ENGINES = 4.
- Interface specification, specification with floorplan and clocking, integration notes, hand-off notes and the design review table (R1 to R13, C1 to C6).
- Reference model and self-checking testbench of twelve runs; mutants and coverage run in CI beside the flow to global placement.
- Flow from RTL to GDS: synthesis that keeps every register's RTL name and ties each load on its own, a frozen outline, a power grid of crossing straps with macro grids sized per macro, scan flop swap, placement, clock trees with the SRAM clock offset and line trees delayed to the core tree's insertion, scan stitching, repair in both modes with the clock gates' enable free, shift-mode repair at global route, routing, fill, GDS and hand-off views (`make views`).
- Own checks, each seen to fail once and each with a planted fault in the sign-off configuration: floorplan and chains, insertion delay and skew in func and the test clock's window in shift, hold-buffer area with the hand-off report by mode, domain pair and macro, SLVT share, scan shift simulation and four-state simulation. All pass on r08.
- Closed since r06: shift hold and shift output hold, tie-net slew, the grid's DRC rules at its via stacks, static IR drop and the register-level proof.

Open:

- Func setup at SS, -12.7 ps on 3 endpoints (reassembly `accepting` into `event_hot`), which was +24.1 ps at global route; signal slew of 0.379 ns on 56 pins at SS (0.322 ns on 2 at TT). The slew misses sit on the fan-out of `test_mode`, which case analysis made constant, so that neither `buffer_ports` nor `repair_design` touched it, and on reassembly nets that crossed the limit only once extracted. The flow of 3af905f lifts that case for every electrical repair, repairs 20% inside the limits on global routes, keeps 40 ps of setup margin there, and ends with a threshold ECO (`flow/eco_swap.tcl`: SLVT twins on the paths below the margin and on the drivers of slow nets, with the same outline and pins, so no wire changes). r09 shows the effect to global routing only (func setup +37.5 ps, no electrical violator); no routed database of this flow has been judged.
- The placement ECO with incremental routing (`make eco-route`) removes the old guides of untouched nets and reroutes only the touched ones, but its detailed routing still sweeps the whole die at about 35 GB and has not been run to the end (`runs/r07_eco_trial.rst`). It is not part of the chain.
- `make signoff` has not yet run end to end from a clean checkout: r09 did so up to detailed routing. The release run (`--release`), the views of a routed database since r06 and the README's figures from a release run are still to come.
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
with incremental routing, beside the chain (`runs/r07_eco_trial.rst`).

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make, Python 3, ImageMagick
(`convert`, for the report's small picture), and the ASAP7 platform under
`$FLOW_HOME` (`/opt/orfs/flow`).
