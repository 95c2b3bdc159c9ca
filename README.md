# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Placed dubline_hao, run r04](runs/r04_placed.png)

The block is **not signed off**. The RTL and testbench are complete at full size,
and the flow runs through placement. Clock tree, routing, GDS and the whole
sign-off run are still to come, so most targets below have no figure yet.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS +34.8 ps at SS after placement, ideal clocks, TNS 0 | r04, 79024ff |
| Line clocks | 2222.222 ps | setup WNS +1063 ps (clk_lrx), +807 ps (clk_ltx) at SS after placement | r04, 79024ff |
| Setup and hold at SS and FF, both modes | slack >= 0 | hold at FF -20.4 ps after placement, before hold repair; shift mode, tree and parasitics not run | r04, 79024ff |
| Hold buffers | under 10% of standard-cell area | not run (no hold repair yet) | |
| Insertion delay, skew per domain | <= 350 ps, <= 80 ps | not run (no clock tree yet) | |
| Outline | rectangle, height 1.5 x width | 157.68 x 237.60 um, 1.507 | r04, 79024ff |
| Utilization | 56% | 55.9% planned; 52.2% placed before tree and hold buffers | r04, 79024ff |
| Routing layers | signals M1 to M7, M8 and M9 power | settings hold it; not routed yet | r04, 79024ff |
| SLVT share | at most 35% of cells | 0.8% | r04, 79024ff |
| Static IR drop | within 3% per rail | not run | |
| Placed cells | about 50,000 | 80,524 at RAMP_ENGINES = 4, the low end of its range | r04, 79024ff |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 79,631 | r04, 79024ff |
| Throughput figures | >= 1000 each | line_rx 1000, line_tx 1000, fabric_rx 1000 words or cells per kcycle | bench, f42324b |
| Testbench | every run passes | 12 of 12 runs pass, about 6 s of simulation together | bench, f42324b |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 80.0%, 7 survivors | mutants, f42324b |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | coverage, 1e3f180 |
| Constraints before routing | signoff --early | lock, placement, sdc, constrained, exceptions pass | r04, 79024ff |

## Status

Closed:

- RTL of every unit at full size: 32 flows, nine macros behind wrappers with their own models, RAMP_ENGINES = 4. The first synthesis counted 80,186 cells at 8 engines (r01), so the default is the low end of the legal range 4 to 12; even there the block is about 80,000 cells, not the estimated 50,000.
- Interface specification (`doc/interface.rst`), specification with floorplan and clocking, integration notes and the design review table with the run that covers each finding.
- Reference model and self-checking testbench of twelve runs, which pass, with the throughput figures at 1000.
- Constraints for both modes, each exception with its reason; `signoff --early` passes on the placed database.
- Flow through placement, with setup met at SS after placement repair (r04).

Open:

- Scan stitching and the shift simulation through every chain; clock trees with the SRAM clock offset; hold repair; routing, GDS and the hand-off views; a whole `signoff` run in both modes. Every figure after placement is therefore missing.
- The placed-cell figure is about 60% above the specification's estimate of 50,000 (see `runs/r01_first_placement.rst`).
- The hold-buffer, insertion-delay, skew, IR-drop and four-state simulation scripts are not written yet.
- Seven mutant survivors, listed in `runs/mutants.rst`, still need better tests.
- The crossings check of `signoff`, which covers the foreign-reset synchronizers of review case C4, needs the final netlist and has not run.
- RTL freeze is not declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural models of the macros and of the clock-gate cell |
| `model/` | Reference model used by the testbench scoreboard |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks of the placed design (`check_floorplan.tcl`) |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run table, run records and pictures |

## Build and test

The test command, which CI runs, is:

    make ci THREADS=8

It runs the testbench and mutants through `signoff`, the flow through global
placement with the floorplan check, and `signoff --early` on the placed
database. The flow stages are `make synth floorplan pdn scan global-place place
report`; each writes its database to `build/dubline_hao/` and reruns only when
the content of its inputs changes. `THREADS` pins the thread count.

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, GNU make, Python 3, ImageMagick (`convert`, for the report's small picture), and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`).
