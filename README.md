# Dubline-HAO

Dubline-HAO is the hitless ODUflex resize controller of one 100G port of a
packet-fabric OTN switch. It carries up to 32 ODUflex flows between the line-side
ODU mapper and demapper and the cell fabric, packs line words into 32-byte cells,
paces them to the fabric, reassembles fabric cells into per-flow regions, plays
them out to the line at each flow's rate, and changes a flow's rates by ramps
without a hit. It is hardened flat in ASAP7 as the level `dubline_hao`, with
clk_core at 1.0625 GHz, two 450 MHz line clocks and nine SRAM macros.

![Routed dubline_hao, run r06](runs/r06_routed.png)

The block is **not signed off**. It is routed, streamed to GDS and judged by a
whole `signoff` run in both modes at SS, TT and FF, which ends `SIGNOFF OPEN`:
22 checks pass, and rtl, ir, drc, slack, clocks and electrical fail with every
failing item in `signoff/pending` (run r06, `runs/r06_route.rst`). The open items
are slack in shift mode and one setup path in func, tie-net slew, clock-pin slew
on one leaf, two DRC rules at the power grid's via stacks, static IR drop, and
the register-level proof against the RTL. The RTL is frozen at commit 79024ff.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and the commit of the flow that produced it (records in
`runs/`). Sign-off figures come from extracted parasitics of the routed block.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, clk_core | 941.176 ps (1.0625 GHz) | setup WNS -3.7 ps at SS in func, 3 endpoints, TNS -9.2 ps | r06, 1129deb |
| Line clocks | 2222.222 ps | met, setup of every clock in the func and shift rows of the sign-off run | r06, 1129deb |
| Setup and hold at SS and FF, both modes | slack >= 0 | func hold +7.7 ps at FF; shift setup +68.6 ps at SS; shift hold -75.5 ps at FF (298 endpoints), shift output hold -60.4 ps | r06, 1129deb |
| Hold buffers | under 10% of standard-cell area | 3.98% (598.5 um2 in 5,864 delay cells) | r06, 1129deb |
| Insertion delay per domain | at most 350 ps | 306.0 ps clk_core, 160.8 ps clk_lrx, 170.1 ps clk_ltx at SS | r06, 1129deb |
| Skew per domain, macro pins included | at most 80 ps | 67.7 ps clk_core, 26.3 ps clk_lrx, 41.6 ps clk_ltx at SS | r06, 1129deb |
| SRAM clock offset | measured, inside the skew limit | core memories 17 to 31 ps ahead of their domain's mean at SS; egress FIFO write clocks 0 to 13 ps ahead, read clocks 10 to 18 ps behind | r06, 1129deb |
| Outline | rectangle, height 1.5 x width | core 157.68 x 237.60 um, 1.507 | r06, 1129deb |
| Utilization | 56% | 56.0% | r06, 1129deb |
| Routing layers | signals M1 to M7, M8 and M9 power | met, 0 router violations, no wire above M7 | r06, 1129deb |
| SLVT share | at most 35% of cells | 3.3% | r06, 1129deb |
| Static IR drop | within 3% per rail | 9.45% VDD, 7.45% VSS at the egress FIFO register files (estimate: typical-only macro power) | r06, 1129deb |
| DRC, LVS | no marker beyond a stock block's | LVS passes; DRC M6.W.2 (134) and V7.M7.EN.1 (26) in 85 of 425 windows | r06, 1129deb |
| Placed cells | about 50,000 | 89,600 at RAMP_ENGINES = 4, the low end of its range | r06, 1129deb |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 79,622 | r06, 1129deb |
| Power | (no limit) | 92.9 mW on the workload, 65.9 mW of it in the macros (estimate) | r06, 1129deb |
| Scan chains | 16, each in one domain, flushed by simulation | 16 chains of 809 to 1,364 flops hold all 20,650 scan flops; every chain shifts in the final netlist | r06, 1129deb |
| Four-state simulation | no control output unknown after reset | passes on the final netlist (Icarus) | r06, 1129deb |
| Throughput figures | >= 1000 each | line_rx 1000, line_tx 1000, fabric_rx 1000 words or cells per kcycle | r06 sign-off run |
| Testbench and netlists | every run passes | 12 runs on the RTL; gatesim on the synthesized and final netlists, 24 of 24 | r06 sign-off run |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0%, 3 survivors (two argued equivalent) | r06 sign-off run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | r06 sign-off run |

## Status

Closed:

- RTL of every unit at full size, frozen at commit 79024ff: 32 flows, nine macros behind wrappers with their own models, RAMP_ENGINES = 4.
- Interface specification, specification with floorplan and clocking, integration notes, hand-off notes and the design review table.
- Reference model and self-checking testbench of twelve runs; mutants and coverage run in CI.
- Flow from RTL to GDS: synthesis, floorplan, power grid, scan flop swap, placement, clock trees with the SRAM clock offset, scan stitching, repair in both modes, routing, fill, GDS and hand-off views (`make views`).
- Own checks, each seen to fail once: floorplan and chains, insertion delay and skew, hold-buffer area by domain pair and macro, SLVT share, scan shift simulation and four-state simulation. All pass on the routed block.
- Clock-domain crossings (review case C4) pass in `signoff` on the final netlist.

Open (each in `signoff/pending` with its figure):

- Hold in shift mode between the trees and at the ltx outputs, and one func setup path. A two-session ECO (`make eco`) repaired them in placement, but its detailed routing did not converge, so it is not in `final.odb`.
- Tie-net slew, from one tie cell per constant in synthesis; clock-pin slew on one packer leaf.
- DRC at the grid's via stacks between M6 and M8, and static IR drop at the register files.
- The register-level proof against the RTL, which synthesis's renaming of array registers defeats; equivalence with the synthesized netlist and gatesim pass.
- The placed-cell figure is about 80% above the specification's estimate of 50,000.
- The next full run carries the fixes listed in `runs/r06_route.rst`, section 5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural models of the macros and of the clock-gate cell |
| `model/` | Reference model used by the testbench scoreboard |
| `tb/` | Self-checking top-level testbench; `tb/gate/` holds the netlist simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks: floorplan and chains, clock trees, hold buffers, Vt mix, scan shift and four-state simulation |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Run table, run records and pictures |

## Build and test

The test command, which CI runs, is:

    make ci THREADS=8

It runs the lock, design, bench, mutants and coverage checks in one `signoff`
call, the flow through global placement with the floorplan check, and `signoff
--early` on the placed database.

`make signoff THREADS=8` rebuilds the block from the checkout to GDS and views,
runs the whole `signoff` run and then the own checks (`make check-layout
scan-shift four-state`). It takes about five hours on 8 to 10 threads, most of
it in detailed routing. The flow stages are `make synth floorplan pdn scan
global-place place cts stitch cts-repair groute droute finish gds views`; each
writes its database to `build/dubline_hao/` and reruns only when the content of
its inputs changes. `THREADS` pins the thread count. func.sdc gained the scan
ports' delays after r06 was routed, so the next `make` reruns the flow from
global placement.

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make, Python 3, ImageMagick
(`convert`, for the report's small picture), and the ASAP7 platform under
`$FLOW_HOME` (`/opt/orfs/flow`).
