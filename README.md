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
(`runs/repair_bench.rst`). It was built and **signed off** in the release run r24 (`runs/r24_release_14.rst`): one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a fresh clone in an empty build folder, resumed
once after a fix of the repair ECO, ended **SIGNOFF PASS** (29 passed) with
its own checks and views passing, and the release bars on its final database
in a run of their own ended **SIGNOFF PASS** (30 passed, faults 10 of 10,
record 19 of 19).

Releases 1.0 to 1.3 are signed off (`doc/releases.rst`).

## Targets and results

The table gives each target of the specification against release 1.4's
figures from the release run r24 (`runs/r24_release_14.rst`, commits acb9b9e
and ea2af7d). "full" is its whole sign-off run (`build/signoff/full`), which
ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and
record not applicable), "own" its own checks and "route" its detailed routing.
Releases 1.0 to 1.3 are in `doc/releases.rst`, sections 5 and 7.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS +26.5 ps at SS in func (1.2: +46.8 ps) | r24 full |
| Line clocks | 2222.222 ps | met in func and shift | r24 full |
| Setup and hold at SS and FF, both modes | slack >= 0 | func: setup +26.5 ps at SS, hold +9.6 ps at FF. shift: setup +107.9 ps at SS, hold +10.1 ps at FF | r24 full |
| Hold buffers | under 10% of standard-cell area | 4.46% (695.4 um2 in 6,814 delay cells), 24 idle spare delay cells set apart | r24 own |
| Insertion delay per domain | at most 350 ps | 321.4 ps clk_core, 314.6 ps clk_lrx, 313.2 ps clk_ltx at SS | r24 own |
| Skew per domain, macro pins included | at most 80 ps | 69.1 ps clk_core, 29.3 ps clk_lrx, 30.5 ps clk_ltx at SS | r24 own |
| Test clock in shift | every clk_scan arrival in one 80 ps window at SS and FF | 69.1 ps at SS, 61.7 ps at FF | r24 own |
| Outline | rectangle, height 1.5 x width, die at most 39,200 um2 | core 157.68 x 237.60 um, die 162.00 x 241.92 um, 39,191 um2, as 1.2 | r24 full |
| Utilization | 56% | 57.485% measured (sign-off bound 54.5 to 57.5), 56.59% planned | r24 full, own |
| Routing layers | signals M1 to M7, M8 and M9 power | no net above M7, no open or short, no routing rule broken | r24 full |
| SLVT share | at most 35% of cells | 4.3% of cells (4,050 of 94,400), 5.4% of cell area | r24 own |
| Static IR drop | within 3% per rail | 1.82% VDD (12.7 mV), 1.52% VSS (10.6 mV) (estimate) | r24 full |
| DRC, LVS | no marker beyond a stock block's | no marker in a judged rule (55,386 in the 16 stock rules, 85 of 425 windows), LVS passes | r24 full |
| Placed cells | about 50,000 | 94,400 (744 spares included) | r24 full |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 81,816 in the synthesis, 76,049 without buffers and ties as the size check counts them | r24 full |
| Power | (no limit) | 93.95 mW on the workload, 65.95 mW of it in the macros (estimate) | r24 full |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains hold all 20,934 scan flops, and every chain shifts in the final netlist | r24 own |
| Four-state simulation | no control output unknown after reset | passes on the final netlist | r24 own |
| Register-level proof against the RTL | every register and output | equiv: 615 outputs, 20,979 registers and 1,407 macro inputs against the synthesis; rtl passes | r24 full |
| Throughput figures | >= 1000 each | 1000 each | r24 full |
| Testbench and netlists | every run passes | bench 17 of 17 items (12 runs); gatesim 24 of 24 on the synthesized and final netlists | r24 full |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0%, 2 survivors argued equivalent (`runs/mutants.rst`) | r24 full |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.32% of branches | r24 full |
| Spare cells | at most 70 um2, a logic cluster in every tile, channel and strip | 744 cells in 69 clusters, 63.03 um2, all idle; largest distance to a cluster 26.4 um (tiles), 22.8 um (strip), 21.3 and 19.2 um (channels); spare flops within +1.5 ps of their leaf, chain links +15.8 ps or more at FF | r24 own |
| Detailed routing | within 2 hours and 32 GB resident, no marker at the end, no swap | 1 h 53 min, router peak 31,134 MB (30.4 GiB sampled), 0 markers, no swap | r24 route |

## Releases

Each release is listed with its commit and the command that rebuilds it.

| Release | Content | Commit | Rebuild | Verdict |
|---|---|---|---|---|
| 1.0 | The block as specified, tick floor 64 | d62ca0d | `git checkout d62ca0d && make signoff THREADS=8` (release 1.0 in `build/dubline_hao`) | Signed off: SIGNOFF PASS in r10, r12 and the release run r14 |
| 1.1 | ECO 1 on 1.0's routed database: tick floor 256, a `done` flag per engine (`ENGINE_CONTROL` bit 2) | d62ca0d | the same command (release 1.1 in `build/eco1`) | Signed off: SIGNOFF PASS in the release run r14 |
| 1.2 | A new base layout: 1.1's function in the RTL, 744 spare cells for metal-only changes, detailed routing within the machine | 6426f21 | `git checkout 6426f21 && make signoff THREADS=8` | Signed off: SIGNOFF PASS in the release run r20. The lock check at 6426f21 now fails on the ECO 2 limits file alone (`signoff/dubline_hao_eco2.limits.toml`, locked after that commit): `signoff lock` in a clone of 6426f21 gave LOCK FAIL naming that file only |
| 1.3 | ECO 2 on 1.2's final database in metal alone: a `hold` bit per engine (`ENGINE_CONTROL` bit 3) | 8c8d233 | `git checkout 329a528 && make signoff THREADS=8 SIGNOFF_FLAGS=--release` (1.3 in `build/eco2`; 329a528 adds only records and the flags' comment to 8c8d233) | Signed off: SIGNOFF PASS with `--release` on r23's final database, own checks and views pass in r23; SIGNOFF PASS also in r22 on r20's database. `signoff lock` in a clone of 329a528 now gives LOCK FAIL naming only `signoff/dubline_hao_eco3.limits.toml`, locked after it |
| 1.4 | A new base layout of 1.3's function with four faults mended: rate words 0 until written, absolute returns of Flush and Fill in the slot of entry, no return held back by a threshold move, flush length for every `DRAIN_CYCLES` | ea2af7d | `git checkout da1ec3c && make signoff THREADS=8 SIGNOFF_FLAGS=--release` (da1ec3c adds r24's record to ea2af7d) | Signed off: SIGNOFF PASS in the release run r24, own checks and views pass; SIGNOFF PASS with `--release` on r24's final database (30 passed, faults 10 of 10, record 19 of 19) |

## Closed and open

Closed: releases 1.0 to 1.3; the four faults of release 1.3 in the RTL, with a
check for each that fails on 1.3 and passes on 1.4 (`runs/repair_bench.rst`);
the interface specification, block specification and integration notes of 1.4;
the release run r24 of 1.4 with SIGNOFF PASS, its own checks and views.

Open:

- `make signoff THREADS=8 SIGNOFF_FLAGS=--release` was not run whole at
  da1ec3c. The release bars ran on r24's final database in a run of their own
  in the clone, with the record that r24 wrote.
- Utilization is 57.485%, 0.015 points below the top of the sign-off bound
  (57.5%), because the outline is locked and the repair's 64 flags and the
  resynthesized logic around them are paid for in utilization. The planned
  figure, 56.59%, lies above the band of 56 plus or minus 0.5 that the
  floorplan check gave until 1.3. With the outline frozen, the check now holds
  it to the measured band's top (Block Specification, section 10.7).
- Setup slack at SS fell from +46.8 ps (1.2) to +26.5 ps; the worst path runs
  from the reassembly's `accepting[2]` to the playout's `upper_mask[16]`, and
  it was not traced to the change.
- Detailed routing took 1 h 53 min against r23's 1 h 33 min on the previous
  host, within the 2-hour goal by 7 min. Its stubborn-tile pass cleared the
  last 12 markers in 8 min.
- The release run was resumed once: the `eco` stage stopped on a net whose
  wires a repair had dropped, and the fix (ea2af7d) went in during the run.
- The testbench's limits are listed in `runs/repair_bench.rst`, section 5. The
  RTL runs start the memories at 0, so the rate tables' power-up case is
  tested only by the gate-level runs, which start from random and all-ones
  values (passed in r24 on 1.4's netlists).
- `make check-layout` fails on the databases of releases 1.0 and 1.1, which
  hold no spares.
- The sign-off drc check samples 85 of the die's 425 windows.
- Placed cells are about 89% above the specification's estimate of 50,000.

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
