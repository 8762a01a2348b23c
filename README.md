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

![Routed layout of run route_r3: the nine macros in dark blue with their halos, the pin-side channels in beige, and the cells coloured by unit](runs/route_r3.png)

## Targets and results

Figures come from run route_r3 (`make signoff` in a clean clone, RTL at
commit 1d1c6c7, flow at 2ea479d; record in `runs/route_r3.rst`) unless a row
says otherwise. Layout, power and timing figures rest on typical-only SRAM
views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Scratchpad write rate (`bench_write_gbps`) | at least 425 Gb/s | 490.9 | route_r3, sign-off bench, test=workload |
| Beat trip without contention (`bench_beat_latency_cycles`) | at most 11 cycles | 10 | route_r3, sign-off bench |
| Bench runs | all pass | 12 of 12 on the RTL, 24 of 24 gate-level | route_r3, sign-off bench and gatesim |
| Line and branch coverage | 90% | 99.0% lines, 98.2% branches | route_r3 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 (20 of 20 with the AXI4-Lite ready checks of commit ab78c85) | route_r3; `signoff --only mutants` after ab78c85 |
| Die area (`die_area_um2`) | at most 30,405 um2 | 30,524 (220.374 x 138.51 um); the floorplan now holds the 219.942 x 138.24 um outline | route_r3 |
| Cells | about 60,000 | 61,265 synthesized, 68,435 placed | route_r3 |
| Netlist against RTL | proved | pass | route_r3, sign-off rtl |
| Setup and hold, func, slow and fast corners | 0 | setup -0.4 ps on 2 endpoints, hold met | route_r3, sign-off slack |
| Setup and hold, shift | 0 | setup met; removal -67.9 ps (8 endpoints), hold -59.1 ps (11) | route_r3, sign-off slack |
| Flow's routed timing after the ECO | 0 | setup +0.4 ps, hold +8.4 ps slow and +2.7 ps fast | route_r3, `reports/eco_timing.rpt` |
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | core_clk 266.3 to 337.4 ps (land, req and spad minima under 280), cfg_clk 300.2 to 341.8 ps (`make clock-report`) | route_r3 |
| Clock skew | under 80 ps per domain | 71.2 ps core_clk, 41.7 cfg_clk, 31.0 tile_clk | route_r3 |
| tile_clk insertion | under 350 ps | 334.7 ps | route_r3 |
| Clock-pin slew, typical corner | at most 60 ps | 35.8 ps | route_r3, sign-off clocks |
| Signal slew | at most 320 ps | 16 pins over (13 on the constant-1 net, 2.0 ns) | route_r3, sign-off electrical |
| Routing | no marker, no overflow | 0 router markers, no overflow | route_r3 |
| DRC and LVS | no class beyond a stock block's | pass | route_r3 |
| Static IR drop at the parent pads | at most 3% a rail | VDD 2.39%, VSS 1.45% | route_r3 |
| SLVT share | at most 35% of cells | 6.69% (`make slvt`) | route_r3 |
| Idle cell power with nothing outstanding | under 15% of full load | 9.14 mW against 88.10 mW, 10.4% (`make idle-power`, typical corner, extracted parasitics) | route_r3 |
| No control output unknown after reset | none | none (`make xcheck`) | route_r3 |
| Scan shift through every chain | all bits | 16 chains of 650, no mismatch (`make scan-sim`) | route_r3 |
| Power on the workload | reported | 86.3 mW, typical corner, 57.5 mW of it the macros | route_r3, sign-off power |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

The design is not signed off. Run route_r3 gave SIGNOFF FAIL; every miss
stands in `signoff/pending` with its figure and cause. Against route_r2 it
closed the netlist proof, routing, LVS, DRC, static drop and clock-pin slew.

| Check | Result in route_r3 |
|---|---|
| size, placement, structure, design, grid, crossings, coverage, bench, equiv, macros, parasitics, corners, power, gatesim, mutants, constrained, exceptions, sdc | pass |
| rtl, routing, lvs, drc, ir, clocks | pass (failed only on route_r2's pending rows, now removed) |
| slack | func setup -0.4 ps on 2 endpoints; shift removal at `u_rst_cfg` -67.9 ps and hold into the descriptor FIFO's free-pointer synchronizer -59.1 ps, both met by the shift-mode stage on placement estimates and short after routing |
| electrical | 16 pins over 320 ps, 13 on the constant-1 net from one TIEHI; the repair stage now fans the ties out (not yet run) |
| goals | die 30,524 um2 against 30,405; the floorplan now holds the frozen outline (not yet run) |
| record | no `runs/signoff.csv`, since no run is signed off |
| own checks | scan shift, four-state check, SLVT and idle power pass; the clock report misses the 280 ps floor in three regions |

Open work, in order: a full run with the frozen outline and the tie fan-out;
a shift-mode hold margin taken from this run's routed paths (reset removal and
synchronizer hold); the clock floor in the landing region, whose flops came
out up to 34 ps before their estimate.

Known weak spots of the bench: one mutant survives, which forces the
scratchpad region's clock gate on through its test enable. It changes power
only, and no port shows it.

## Release 1.0

Release 1.0 is the commit that carries this section, and it is **not signed
off**. It goes out from the best routed database, run route_r3 (record
`runs/route_r3.rst`; RTL at commit 1d1c6c7, flow at 2ea479d, ECO script at
ba70229), because that run gave SIGNOFF FAIL and no run has given SIGNOFF PASS.
`signoff run --release` was not run, since its bars allow nothing open.

Open rows, each with its figure and cause (also in `signoff/pending`):

| Row | Figure in route_r3 | Cause |
|---|---|---|
| goals | die 30,524 um2 against 30,405 | outline sized from each synthesis; fixed in the floorplan since, not yet run |
| electrical | 16 pins over 320 ps, worst 2.0 ns | one TIEHI drives the constant 1 to 272 pins; tie fan-out added to the repair stage since, not yet run |
| slack | func setup -0.4 ps (2 endpoints); shift removal -67.9 ps, shift hold -59.1 ps | shift-mode hold met only on placement estimates; the route took up to 68 ps |
| record | no `runs/signoff.csv` | no run is signed off |
| clock_report | core_clk minimum 266.3 ps against the 280 ps floor | landing queue flops routed up to 34 ps before their padded estimate |

The hand-off views were built from route_r3's final database with `make
handoff` in the run's clean clone. The Liberty models of both modes and
corners, both netlists, both SPEF files, both written SDC files and the clock
reports were built and read back. The GDS and LEF read-backs refused the views,
because the die they show (220.374 x 138.51 um) is not the frozen outline that
they check; that is the open goals row above.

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
| `make scan cts shift-repair route eco gds` | back-end stages under `build/backend`: scan stitching by location, clock tree, shift-mode hold repair, routing, ECO on the routed database, fill and GDS |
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
