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

![Routed layout, run route_r2](runs/route_r2.png)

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
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | core_clk 264.7 to 329.6 ps (req, tag, land and spad minima under 280), cfg_clk 301.8 to 334.9 ps, routed (`make clock-report`) | route_r2 |
| Clock skew | under 80 ps per domain | 65.0 ps core_clk, 33.1 cfg_clk, 22.2 tile_clk, routed | route_r2 |
| tile_clk insertion | under 350 ps | 179.9 ps, routed | route_r2 |
| Global route overflow | none | none | route_r2 |
| Routed setup and hold, flow's view | WNS 0 | slow setup -36.1 ps (191 endpoints), hold -21.2 ps slow and -10.4 ps fast | route_r2 |
| Detailed route | no marker | 18 router markers after ten iterations (19 by sign-off's checker), all but one at a spot east of the tag table's second bank | route_r2 |
| Static IR drop at the parent pads | at most 3% a rail | VDD 4.78%, VSS 3.36% | route_r2 |
| SLVT share | at most 35% of cells | 8.61% (`make slvt` on the final database) | route_r2 |
| Idle cell power with nothing outstanding | under 15% of full load | 9.02 mW against 85.10 mW, 10.6% (`make idle-power`, typical corner, extracted parasitics) | route_r2 |
| No control output unknown after reset | none | none in 3,000 core cycles (`make xcheck`) | route_r2 |
| Scan shift through every chain | all bits | 16 chains of 649 and 650, no mismatch (`make scan-sim` on the final database) | route_r2 |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

The first full pass has run from a clean checkout to the GDS, with sign-off
in both modes (run route_r2, `runs/route_r2.rst`). The design is not signed
off: the verdict was SIGNOFF FAIL, and every miss stands in `signoff/pending`
with its figure.

| Check | Result in route_r2 |
|---|---|
| gatesim, equiv, structure, crossings, macros, grid, antenna, power, corners, parasitics | pass (failed only on pending rows left from before the run, now removed) |
| size, placement, design, bench, coverage, mutants, constrained, exceptions, sdc, goals | pass |
| rtl | 2 outputs, 2,769 register next states and 40 macro inputs unmatched against the RTL; not yet analysed |
| routing, lvs | 19 router markers and 6 shorts, 18 of them at one spot east of the tag table's second bank |
| drc | 153 markers on the power grid's via stacks (M6.W.2, V7.M7.EN.1) |
| ir | VDD 4.78%, VSS 3.36% at the parent pads (limit 3%) |
| slack | func: scan-input paths between tile_clk and core_clk (-429 ps setup); with the bounds since added to the functional constraints, -38.3 ps setup (scratchpad skid registers) and -23.8 ps hold on the same layout; shift: reset fan-out (-162 ps) and synchronizer hold (-138 ps) |
| clocks, electrical | one clock pin at 98.3 ps slew; 156 signal pins over 320 ps |
| record | no `runs/signoff.csv` yet |

Repair on the routed database does not run yet (the resizer stops with
RSZ-0074 inside an incremental global route, and crashes without one), so the
ECO stage reports the routed timing and passes the database on. The per-region
clock report misses the 280 ps floor in four regions after routing.

`lock` is N/A in a clone without the locked limits beside it; in the working
checkout it passes.

Known weak spots of the bench: two mutants survive, both of which force a
clock gate on (the `spad` gate's test enable, and the completion FIFO reset
term of the `tag` enable). They change power only, and no port shows them.

## RTL freeze

The RTL is frozen at commit 2210050, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.
The frozen floorplan, sized from the synthesized standard-cell area and the
nine macros at a 1.6:1 core and 52% starting utilization, gives this outline:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 219.942 | 138.24 | 30,404.8 |
| Core | 217.782 | 136.08 | 29,635.8 |

The 7,846 um2 of standard cells at synthesis and the 7,535 um2 of macros need
29,579 um2 at 52%. Rounded up to whole rows and sites, the core gives a
starting utilization of 51.9%. The die area is the value for `die_area_um2`.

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
| `make picture-final FINAL_DEF=...` | the layout picture of a routed DEF, cells coloured by unit, into `build/layout.png` |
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

## Hand-off views

`make handoff` builds the views from the final database into `build/handoff`,
and reads each one back with the tool that will consume it. `make
handoff-fails` checks that the GDS, LEF and Liberty readers refuse a copy cut
off halfway. None of the views is committed.

| View | Files | Read back by |
|---|---|---|
| Layout | `huron_bge.gds` | KLayout: one top cell, its box equal to the die |
| Abstract | `huron_bge.lef`, with every occupied layer blocked | OpenROAD, with the technology LEF: outline equal to the die, every signal pin on the outline, supply pins on M9 |
| Timing models | `huron_bge_{func,shift}_{slow,fast}.lib` | OpenSTA, linked into a parent netlist |
| Netlist | `huron_bge.v` without fill and tap cells, `huron_bge_physical.v` with every cell and the supply pins | OpenROAD, linked to the LEFs; the first also timed with the SPEF and SDC of each mode and corner |
| Parasitics | `huron_bge_{slow,fast}.spef`, one extraction, since the kit's rules hold one process corner | OpenROAD, with the netlist |
| Constraints | `constraints/{func,shift}.sdc` as read, `huron_bge_{func,shift}.sdc` as OpenSTA writes them on the final database | OpenROAD, with the netlist |
| Clock report | `clock_{slow,fast}.rpt`, insertion and skew per region and domain, port-register offsets | taken only when it ends with its verdict line |

## Tools

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run`) |
| OpenROAD, with OpenSTA | every stage after synthesis, the project's own layout checks and the hand-off; standalone `sta` reads the hand-off Liberty back |
| OpenROAD-flow-scripts, ASAP7 platform | synthesis, the cell libraries, LEFs and SRAM macro views (`FLOW_HOME`, default `/opt/orfs/flow`) |
| Yosys with `read_slang` | synthesis from SystemVerilog, and Verilog models of the Liberty cells for the netlist simulations |
| KLayout | GDS merge in the finish stage; its Python module (`PYTHON_EXE`) draws the layout pictures and reads the hand-off GDS back |
| Icarus Verilog | the four-state reset check (`make xcheck`) |
| Verilator | the scan shift simulation and the activity for idle power |
| Python 3 with pytest | the reference model and its tests (`make pytest`) |
| Rumur, with gcc | the Murphi models (`make model`, Debian package `rumur`) |
| GNU make, `taskset`, GNU `time` | the build rules |
