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

![Routed layout of run route_r4: the nine macros in dark blue with their halos, the pin-side channels in beige, and the cells coloured by unit](runs/route_r4.png)

## Targets and results

Figures come from run route_r4 (`make signoff` in a clean clone, RTL at
commit 1d1c6c7, final stages at cf3261c; record in `runs/route_r4.rst`, sign-off
figures in `runs/signoff.csv`) unless a row says otherwise. Layout, power and
timing figures rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Scratchpad write rate (`bench_write_gbps`) | at least 425 Gb/s | 490.9 | route_r4, sign-off bench, test=workload |
| Beat trip without contention (`bench_beat_latency_cycles`) | at most 11 cycles | 10 | route_r4, sign-off bench |
| Bench runs | all pass | 12 of 12 on the RTL, 24 of 24 gate-level | route_r4, sign-off bench and gatesim |
| Line and branch coverage | 90% | 99.0% lines, 98.2% branches | route_r4 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | route_r4 |
| Die area (`die_area_um2`) | at most 30,405 um2 | 30,404.8 (219.942 x 138.24 um) | route_r4 |
| Cells | about 60,000 | 61,265 synthesized, 70,193 placed | route_r4 |
| Netlist against RTL | proved | pass | route_r4, sign-off rtl |
| Setup and hold, func, slow and fast corners | 0 | setup +3.1 ps, hold +5.0 ps (worst of the corners) | route_r4, sign-off slack |
| Setup and hold, shift | 0 | setup +3,249 ps, hold +5.0 ps (recovery and removal included) | route_r4, sign-off slack |
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | core_clk 286.4 to 330.2 ps, cfg_clk 289.4 to 316.2 ps (`make clock-report`) | route_r4 |
| Clock skew | under 80 ps per domain | 43.8 ps core_clk, 26.8 cfg_clk, 19.5 tile_clk (slow corner) | route_r4 |
| tile_clk insertion | under 350 ps | 307.0 ps | route_r4 |
| Clock-pin slew, typical corner | at most 60 ps | 36.3 ps | route_r4, sign-off clocks |
| Signal slew | at most 320 ps | no pin over | route_r4, sign-off electrical |
| Routing | no marker, no overflow | 0 router markers, no overflow | route_r4 |
| DRC and LVS | no class beyond a stock block's | pass | route_r4 |
| Static IR drop at the parent pads | at most 3% a rail | 2.47% (worst rail) | route_r4 |
| SLVT share | at most 35% of cells | 6.54% (`make slvt`) | route_r4 |
| Idle cell power with nothing outstanding | under 15% of full load | 9.08 mW against 92.10 mW, 9.9% (`make idle-power`, typical corner, extracted parasitics) | route_r4 |
| No control output unknown after reset | none | none (`make xcheck`) | route_r4 |
| Scan shift through every chain | all bits | 16 chains of 650, no mismatch (`make scan-sim`) | route_r4 |
| Power on the workload | reported | 88.9 mW, typical corner, 57.5 mW of it the macros | route_r4, sign-off power |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

Run route_r4 gave **SIGNOFF PASS** for `huron_bge` in `func` and `shift` at
the slow, typical and fast corners, inside the RTL-freeze outline, with its
figures recorded in `runs/signoff.csv` (`signoff run --record`). The own
checks passed on the same database: scan shift, the four-state check, the
clock report (every region inside 280 to 350 ps), SLVT share and idle power.
`signoff/pending` holds no row.

| Check | Result in route_r4 |
|---|---|
| size, placement, structure, design, grid, crossings, coverage, bench, equiv, lvs, parasitics, electrical, corners, slack, power, macros, routing, rtl, ir, gatesim, drc, mutants, clocks, constrained, exceptions, sdc, goals | pass |
| lock, frozen, antenna, rebuilt, levels, faults, record | not applicable (record: written by this run) |
| own checks | scan shift, four-state check, clock report, SLVT, idle power: pass |

Against route_r3 it closed the die area, signal slew (tie fan-out), shift-mode
removal and synchronizer hold (the shift view now passes edges through the
clock gates), the last 0.4 ps of func setup (ECO setup margin), and the clock
window (tree balanced to predicted routed arrivals, then the ECO's clock floor
on the routed extraction).

Known weak spots:

* One mutant survives, which forces the scratchpad region's clock gate on
  through its test enable. It changes power only, and no port shows it.
* The tree stage's predicted routed arrival is off by up to 13 ps (see
  `runs/route_r4.rst`): it reads the late arrival with both corners loaded,
  where the clock report reads the mid arrival at the slow corner, and its
  per-zone offsets move when a zone's padding changes. The ECO's clock floor
  measures every sink on the routed extraction and pads the low ones, which
  closed the window in route_r4.
* The ECO needed three rounds in route_r4, each timed on estimates for its new
  cells until extracted.
* route_r4 ran its stages at several commits, each stage from the one whose
  script changed (table in `runs/route_r4.rst`); its first ECO round ran
  before the repair margins and the shift-mode guard were added to the ECO
  script. No single `make signoff` has yet run the present flow from a clean
  checkout end to end.

## Release 1.0

Release 1.0 is the commit that carries this section. It goes out from run
route_r4 (record `runs/route_r4.rst`, figures `runs/signoff.csv`; RTL at
commit 1d1c6c7, final stages at cf3261c), which gave SIGNOFF PASS in both
modes at every corner and passed the own checks. `signoff run --release` on
that database at commit ac6a427 gave SIGNOFF PASS under the release bars:
28 checks passed, the record among them (every figure within its bar of
`runs/signoff.csv`), and lock, frozen, antenna, rebuilt, levels and faults had
nothing to judge.

The hand-off views were built from route_r4's final database with `make
handoff` in the run's clean clone: the GDS, the LEF abstract, the Liberty models of both
modes at both corners, both netlists, both SPEF files, both modes' constraints
as read and as written, and the clock reports at both corners. Every view read
back: the GDS and LEF with the die at the frozen outline, the netlist with
each mode's SDC and the SPEF at setup +3.06 ps and hold +7.66 ps (func, slow)
and +5.04 ps (func, fast), and both clock reports end with all targets met.
The views are not committed.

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
| `make scan cts shift-repair route eco gds` | back-end stages under `build/backend`: scan stitching by location, clock tree, shift-mode hold repair, routing, three ECO rounds on the routed database (clock floor, threshold swaps, repair, shift-mode hold guard, incremental route), fill and GDS |
| `make scan-sim scan-sim-fails SCAN_DB=...` | shift simulation through every chain of a stitched database, and the same with a broken chain |
| `make clock-report`, `make clock-report-fails` | per-region insertion and skew at both corners on the final database with its parasitics, and the same under a tightened ceiling |
| `make idle-power`, `make idle-power-fails` | idle against full-load cell power of the final netlist at the typical corner, and the same on a bad input |
| `make pads` | writes the parent pad feed points for the drop analysis (`signoff/huron_bge.pads.toml`) from the power grid |
| `make signoff` | from a clean checkout: every stage to the GDS, `signoff run` in both modes at every corner, then the own checks on the final database (`make -k own-checks` runs each past a failing one); about three hours on 12 cores, outside CI |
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
