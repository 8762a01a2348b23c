# Huron-BGE

Huron-BGE is the bulk get engine of one scale-up port of a training
accelerator. Kernels post 128-bit get descriptors on the tile clock; the engine
cuts them into 128-byte line requests to the flit layer, lands the out-of-order
512-bit response beats in a 64-line buffer, aligns them, adds SEC-DED check
bits and writes them to the scratchpad. A completion counter per descriptor
group counts the lines outstanding, and an event goes back to the tile when it
reaches zero. The block is one flat level, `huron_bge`, in ASAP7 at a 1.0625 GHz
core clock, with nine SRAM macros. The specification is in `doc/plan.rst`, the
ports and registers in `doc/interface.rst`.

![Placed layout, run place_r2](runs/place_r2.png)

## Targets and results

Figures come from commit 2210050 (RTL) and 6fe8b9d (bench) unless a row says
otherwise. Layout figures rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Scratchpad write rate (`bench_write_gbps`) | at least 425 Gb/s | 490.9 | `signoff --only bench`, test=workload |
| Beat trip without contention (`bench_beat_latency_cycles`) | at most 11 cycles | 10 | `signoff --only bench`, test=workload |
| Bench runs | all pass | 11 of 11 (seeds 1 to 6 also) | `signoff --only bench` |
| Line and branch coverage | 90% | 98.8% lines, 97.5% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants` |
| Placed setup on core_clk, slow corner | WNS no worse than -47 ps | +2.8 ps, TNS 0 | place_r2 |
| Cells | about 50,000 | 60,562 synthesized (CONTEXTS = 4) | place_r2 |
| Outline | 1.6:1 at 52% | core 217.78 x 136.08 um | place_r2 |
| SLVT share | at most 35% of cells | 8.68% of standard cells after repair (`make slvt`) | place_r2 |
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | core_clk 300.6 to 373.1 ps (tag and land regions over 350), cfg_clk 308.6 to 340.3 ps, estimate before routing | route_r1 |
| Clock skew | under 80 ps per domain | 72.5 ps core_clk, 31.6 cfg_clk, 15.5 tile_clk | route_r1 |
| tile_clk insertion | under 350 ps | 203.7 ps | route_r1 |
| Global route overflow | none | none | route_r1 |
| Setup at global route, slow corner | WNS 0 | -14.8 ps (77 endpoints) | route_r1 |
| No control output unknown after reset | none | none in 3,000 core cycles (`make xcheck`) | HEAD |
| Scan shift through every chain | all bits | 16 chains of 650, no mismatch (`make scan-sim`, on the stitched repaired placement) | HEAD |
| Detailed route, IR, DRC, LVS, idle power, full sign-off | specification limits | not run yet | |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

Closed: RTL with all nine macros, the bench, coverage and mutants, the Murphi
models (`make model`), the Python reference model, the four-state reset check,
and placement at the 5% timing mark. In progress: scan stitching (a stage of
its own, not yet in the main flow order), the clock tree (insertion over the
ceiling in two regions), routing (global route clean, detailed route not
finished), GDS and every sign-off check that needs them; each stands in
`signoff/pending`. The design is not signed off.

Known weak spots of the bench: two mutants survive, both of which force a
clock gate on (the `spad` gate's test enable, and the completion FIFO reset
term of the `tag` enable). They change power only, and no port shows them.

## Building and testing

| Command | What it does |
|---|---|
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make pytest` | reference model tests |
| `make model` | both Murphi models (Debian package `rumur`), outside CI |
| `make synth floorplan place repair` | flow stages, each saving a database under `build/flow/results` |
| `make check-floorplan`, `make check-floorplan-fails` | floorplan and scan targets on the placed design, and the same check on a broken copy |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture` | the placed layout picture |
| `make xcheck`, `make xcheck-fails` | four-state reset check in Icarus, and the same bench with a planted unknown |
| `make slvt`, `make slvt-fails` | SLVT share of the repaired placement, and the same under a 1% limit |
| `make scan cts route eco gds` | back-end stages under `build/backend`: scan stitching by location, clock tree, routing, ECO on the routed database, fill and GDS |
| `make scan-sim scan-sim-fails SCAN_DB=...` | shift simulation through every chain of a stitched database, and the same with a broken chain |
| `make clock-report`, `make clock-report-fails` | per-region insertion and skew at both corners on the final database with its parasitics, and the same under a tightened ceiling |
| `make idle-power`, `make idle-power-fails` | idle against full-load cell power of the final netlist at the typical corner, and the same on a bad input |
| `make pads` | writes the parent pad feed points for the drop analysis (`signoff/huron_bge.pads.toml`) from the power grid |
| `make signoff` | from a clean checkout: every stage to the GDS, `signoff run` in both modes at both corners, then the own checks on the final database; hours, outside CI |
| `make ci` | function, pytest, xcheck, placement, the floorplan checks and early sign-off; `.ci/run` calls it |

The test command is `bash .ci/run`.

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys with `read_slang`,
Verilator, KLayout's Python module, Python 3 with pytest, and rumur for
`make model`.
