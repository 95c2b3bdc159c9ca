# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Release 1.4, run r24: the final database](runs/r24_release_14.png)

## Status

Release 1.4 is a new layout of release 1.3's function with four faults of the
RTL mended against the interface specification: the rate words read 0 until
written after a core reset and from power-up, the absolute credits of Flush and
Fill are taken in the slot of entry, no threshold move holds back or replaces a
return, and the flush lasts ceil(`DRAIN_CYCLES` / 32) rounds for every value
(`runs/repair_bench.rst`). @STATUS14@

Releases 1.0 to 1.3 are signed off (`doc/releases.rst`).

## Targets and results

The table gives each target of the specification against release 1.3's
figures from r22 on r20's final database. The release run r23 rebuilt the
same drawing (the same spares and nets, byte for byte), and its release-bar
run gave the same sign-off figures. "full" is the whole sign-off run of
release 1.3 (`build/eco2/signoff/full`), which ended SIGNOFF PASS with 30
checks passed (antenna, rebuilt, levels and record not applicable), "own" is
r22's own checks and "route" its window routing. The floorplan, clock-tree,
hold-buffer and Vt checks read the ECO's database before the spare flops got
their own do-not-touch flag back, the spare check after it. Sign-off runs on
the two found the same wiring (739,111 um, 1,023,030 vias). Releases 1.0 to
1.2 are in `doc/releases.rst`, section 6.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS +46.3 ps at SS in func (1.2: +46.8 ps) | r22 full |
| Line clocks | 2222.222 ps | met in func and shift | r22 full |
| Setup and hold at SS and FF, both modes | slack >= 0 | func: setup +46.3 ps at SS, hold +9.3 ps at FF. shift: setup +80.6 ps at SS, hold +9.3 ps at FF | r22 full |
| Hold buffers | under 10% of standard-cell area | 4.12% (635.2 um2 in 6,224 delay cells), 24 idle spare delay cells set apart, none used | r22 own |
| Insertion delay per domain | at most 350 ps | 312.8 ps clk_core, 301.9 ps clk_lrx, 294.8 ps clk_ltx at SS | r22 own |
| Skew per domain, macro pins included | at most 80 ps | 73.3 ps clk_core, 27.3 ps clk_lrx, 28.0 ps clk_ltx at SS | r22 own |
| Test clock in shift | every clk_scan arrival in one 80 ps window at SS and FF | 73.3 ps at SS, 68.7 ps at FF | r22 own |
| Outline | rectangle, height 1.5 x width, die at most 39,200 um2 | core 157.68 x 237.60 um, die 162.00 x 241.92 um, 39,191 um2, as 1.2 | r22 full |
| Utilization | 56% | 57.1% measured, 56.5% planned | r22 own |
| Routing layers | signals M1 to M7, M8 and M9 power | no net above M7, no open or short, no routing rule broken; 0 router markers in the ECO window | r22 full, route |
| SLVT share | at most 35% of cells | 4.1% of cells (3,772 of 92,755), 5.3% of cell area | r22 own |
| Static IR drop | within 3% per rail | 1.82% VDD (12.7 mV), 1.39% VSS (9.8 mV) (estimate) | r22 full |
| DRC, LVS | no marker beyond a stock block's | no marker in a judged rule (55,295 in the 16 stock rules, 85 of 425 windows), LVS passes | r22 full |
| Placed cells | about 50,000 | 92,755 (744 spares included), as 1.2 | r22 full |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 81,095 in the patched RTL's synthesis, the equivalence reference | r22 full |
| Power | (no limit) | 93.59 mW on the workload, 65.96 mW of it in the macros (estimate) | r22 full |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains hold all 20,856 scan flops, and every chain shifts in the final ECO netlist | r22 own |
| Four-state simulation | no control output unknown after reset | passes on the final ECO netlist (600 core cycles) | r22 own |
| Register-level proof against the RTL | every register and output | equiv: 615 outputs, 20,903 registers and 1,407 macro inputs against the patched RTL's synthesis; rtl passes against the patched RTL | r22 full |
| Throughput figures | >= 1000 each | 1000 each | r22 full |
| Testbench and netlists | every run passes | bench 17 of 17 items (12 runs); gatesim 24 of 24 on the synthesized and final netlists | r22 full |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0%, the same 2 survivors as 1.2 (26, 99) | r22 full |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.32% of branches | r22 full |
| Spare cells | at most 70 um2, a logic cluster in every tile, channel and strip | 744 cells in 69 clusters, 63.03 um2; largest distance to a cluster 26.4 um (tiles), 22.8 um (strip), 21.5 and 19.2 um (channels); spare flops within -1.7 ps of their leaf, chain links +15.5 ps or more at FF | r22 own |
| Detailed routing | within 2 hours and 32 GB resident, no marker at the end, no swap | window routing only: 76 nets in one window, 0 markers, 215 s, peak 5.15 GB | r22 route |
| Cells added, removed, resized, moved | 0 each | 0 each | r22 full |
| Nets rerouted | at most 81 | 81 | r22 full |
| Frozen items | ports, pins, outline, base layers, clock tree and every layer outside M1 to M7 and V1 to V6 unchanged | 12 of 12 | r22 full |
| Spares used | each listed with its role, the rest idle | 42: 4 hold flops, 12 hold next state, 11 begin-step gates, 10 read-back, 4 control decode, 1 core reset buffer; 576 idle, ties aside | r22 own |

## Releases

Each release is listed with its commit and the command that rebuilds it.

| Release | Content | Commit | Rebuild | Verdict |
|---|---|---|---|---|
| 1.0 | The block as specified, tick floor 64 | d62ca0d | `git checkout d62ca0d && make signoff THREADS=8` (release 1.0 in `build/dubline_hao`) | Signed off: SIGNOFF PASS in r10, r12 and the release run r14 |
| 1.1 | ECO 1 on 1.0's routed database: tick floor 256, a `done` flag per engine (`ENGINE_CONTROL` bit 2) | d62ca0d | the same command (release 1.1 in `build/eco1`) | Signed off: SIGNOFF PASS in the release run r14 |
| 1.2 | A new base layout: 1.1's function in the RTL, 744 spare cells for metal-only changes, detailed routing within the machine | 6426f21 | `git checkout 6426f21 && make signoff THREADS=8` | Signed off: SIGNOFF PASS in the release run r20. The lock check at 6426f21 now fails on the ECO 2 limits file alone (`signoff/dubline_hao_eco2.limits.toml`, locked after that commit): `signoff lock` in a clone of 6426f21 gave LOCK FAIL naming that file only |
| 1.3 | ECO 2 on 1.2's final database in metal alone: a `hold` bit per engine (`ENGINE_CONTROL` bit 3) | 8c8d233 | `git checkout 8c8d233 && make signoff THREADS=8` (1.3 in `build/eco2`) | Signed off: SIGNOFF PASS with `--release` on r23's final database, own checks and views pass in r23; SIGNOFF PASS also in r22 on r20's database |

## Closed and open

Closed: releases 1.0 to 1.2; ECO 2's function (interface specification, 6.4)
with its patches and testbench (`runs/eco2_bench.rst`); the survey r21; the
change r22 with its sign-off configuration, `[frozen]` table, goals, 7 faults
for its own checks, and a whole sign-off run on r20's database (SIGNOFF PASS).

Open:

- `make signoff` at 8c8d233 ends `SIGNOFF TARGET FAIL: signoff-1.3` with the
  flags its comment then named (`--record --release`); with
  `SIGNOFF_FLAGS=--release` and the committed record it was not run whole.
- CI of this landing was not run here in full; its new parts (`eco2-function`,
  `eco2-hand-mutants`) ran alone and pass.
- The routing goal's time depends on the host (`doc/releases.rst`, section 7).
- Planned utilization is 56.5%, at the edge of its band of 56 plus or minus 0.5.
- `make check-layout` fails on the databases of releases 1.0 and 1.1, which
  hold no spares.
- The sign-off drc check samples 85 of the die's 425 windows.
- Placed cells are about 85% above the specification's estimate of 50,000.
- The ECO 2 testbench has the limits listed at the end of `runs/eco2_bench.rst`.
- In r22 `engine_state[2][0]` became the worst setup path (+46.3 ps at SS),
  since its begin-step gate had to come from `tile_4_5`, 30 um away.
- The clock-tree check reads clk_core's insertion and skew at SS 1.4 and 1.2
  ps above r20's on the ECO's database, though the tree is frozen (not traced).

## Build and test

The test command, which CI runs, is:

    make ci THREADS=8

It runs the function checks (lock, design, bench, mutants and coverage) beside
the flow to global placement and the spare stage with the floorplan check and
`signoff --early`. It fails if any job failed.

`make signoff THREADS=8` rebuilds release 1.4 from the checkout to GDS, then
runs the `signoff` run of the final database beside the views, followed by
the own checks (layout with the spares, scan shift, four-state and the
hand-off SDCs), and fails if any job failed. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` in such a run, and `SIGNOFF_FLAGS=--release` applies the
release bars, which compare the figures with the committed record.

Main targets: the stages (`make synth floorplan pdn scan global-place spares
place cts stitch cts-repair groute droute eco eco-route finish gds views`,
detailed routing alone on `ROUTE_THREADS` 14) and the checks alone (`make bench
mutants coverage function own-checks check-layout`).

ECO 2's scripts, patches and make targets (`eco/eco2.mk`, `eco/eco2_*`) and
its sign-off configuration (`signoff/dubline_hao_eco2.toml`) stay in the tree
outside the build and CI. They run at 329a528, where `make signoff` rebuilds
releases 1.2 and 1.3.

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make, GNU patch, Python 3,
ImageMagick (`convert`, for the report's small picture), and the ASAP7
platform under `$FLOW_HOME` (`/opt/orfs/flow`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural models of the macros and of the clock-gate cell |
| `model/` | Reference model used by the testbench scoreboard |
| `tb/` | Self-checking top-level testbench; `tb/gate/` holds the netlist simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks: floorplan and chains, clock trees in both modes, hold buffers with the hand-off report by mode, domain pair and macro, Vt mix, spares, scan shift and four-state simulation |
| `eco/` | Window routing and the `[frozen]` table generator for a later change (`eco.mk`); ECO 2's patches, scripts and make targets (`eco2.mk`), which run at 329a528 and are not built here |
| `signoff/` | Sign-off configuration of the block (release 1.4) and of ECO 2 (release 1.3, run at 329a528), locked limits and the pending list |
| `tests/cases/` | Scripts that plant a fault in a copy of the build, one for each own check, named by the `[[fault]]` entries of the sign-off configurations |
| `doc/` | Specification, interface specification, integration notes, hand-off notes, design review, releases |
| `runs/` | Run table, run records and pictures |
