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

The current release is 2.1, a metal-only change on release 2.0's final
layout that adds `ERROR` bit 3, `EVENT_LOST`, and makes `ID` read
0x42470004 (section Release 2.1). It is **not signed off in full**: run
metal_r5, one `make signoff` in a clean clone, gave **SIGNOFF OPEN** for
`huron_bge_metal`, with 28 checks passed and only `equiv`, the register
proof, open on its `tool:` row in `signoff/pending`. The sign-off command's
proof leaves four next states of `u_spad_port.entry_ecc`, which the change
does not touch, undecided; `make metal-cone-equiv`, a BDD proof of those
four next states with a failing case, stands in for the item. Release 2.0 is
the last release with a full **SIGNOFF PASS** (runs route_r12 and
metal_r5). Release 2.1 keeps every cell, the outline, the pins, the power
grid and the budgets of release 2.0, so the parent's abstract is unchanged.

![Final layout of release 2.1 (run metal_r3; metal_r4 and metal_r5 rebuilt the same database byte for byte): the 22 spares that the change uses are ringed in pink, in clusters 9 to 12 along the north edge](runs/metal_r3.png)

## Releases

| Release | Commit | What it is | How it is rebuilt |
|---|---|---|---|
| 1.0 | 5d672bb | the first implementation | `make signoff` at 5d672bb (run route_r5) |
| 1.1 | 8361d03 | a functional ECO on 1.0's layout: `STATUS.BUSY` counts what a core reset would lose, `ID` 0x42470002 | `make signoff` at 8361d03 builds 1.0 and then the ECO on its database (run route_r7) |
| 2.0 | 7b6cdc9 | a new implementation with 1.1's behaviour, `ID` 0x42470003, spare cells | `make signoff` at 7b6cdc9 (run route_r12: the layout by `make signoff` at 853d9d1, whose flow files are 7b6cdc9's, and `signoff run` at 7b6cdc9 with 2.0's rows) |
| 2.1 | 90f99d1 | a metal-only change on 2.0's layout: `ERROR.EVENT_LOST`, `ID` 0x42470004; SIGNOFF OPEN, open only on `equiv` (`tool:` row) | `make signoff` at 90f99d1 builds 2.0 and then 2.1 on its final database (run metal_r5: SIGNOFF PASS for 2.0, SIGNOFF OPEN for 2.1) |

## Targets and results

The table gives release 2.1 from run metal_r5, one `make signoff` of both
releases in a clean clone of 90f99d1 (record in `runs/metal_r5.rst`,
sign-off figures in `runs/signoff.csv`), and release 2.0 from run
route_r12, which metal_r5 rebuilt byte for byte with the same figures.
Release 1.0's figures are in run route_r5's record and release 1.1's in
route_r7's. Layout, power and timing figures rest on typical-only SRAM views
and are estimates.

| Target | Limit | Release 2.1 (metal_r5) | Release 2.0 (route_r12, metal_r5) |
|---|---|---|---|
| Scratchpad write rate (`bench_write_gbps`, test=workload) | at least 425 Gb/s | 490.9 | 490.9 |
| Beat trip without contention (`bench_beat_latency_cycles`) | at most 11 cycles | 10 | 10 |
| Bench runs | all pass | 18 of 18 on the RTL, 24 of 24 gate-level | 18 of 18, 24 of 24 |
| Line and branch coverage | 90% | 99.0% lines, 98.2% branches | 99.0%, 98.2% |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Die area (`die_area_um2`) | at most 30,405 um2 | 30,404.8 (219.942 x 138.24 um) | the same |
| Cells | about 60,000 | 61,860 synthesized from the patched RTL; the 70,189 placed cells of 2.0, 22 spares now in use | 61,947 synthesized, 70,189 placed |
| Netlist against RTL (sign-off `rtl`) | proved | pass | pass |
| Register proof against the synthesized netlist (sign-off `equiv`) | proved | **open**: 4 of 10,520 next states undecided (`tool:` row); `make metal-cone-equiv` proves the 4 by BDD | pass |
| Setup and hold, func, slow and fast corners | 0 | setup +3.2 ps, hold +5.0 ps (worst of the corners) | setup +3.5 ps, hold +5.0 ps |
| Setup and hold, shift | 0 | setup +3,281 ps, hold +1.4 ps (recovery and removal included) | setup +3,281 ps, hold +0.1 ps |
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | core_clk 292.4 to 341.6 ps, cfg_clk 307.8 to 320.4 ps (`make clock-report`) | core_clk 292.4 to 341.6 ps, cfg_clk 306.8 to 319.4 ps |
| The same on the routed database before any ECO round | 280 to 350 ps | release 2.0's tree, held by sign-off `frozen` | core_clk 289.1 to 340.7 ps, cfg_clk 306.9 to 319.5 ps |
| Clock sinks padded by the ECO rounds | at most 50 | none (no cell added) | 0 (0, 0 and 0 in the three rounds) |
| Clock skew | under 80 ps per domain | 49.3 ps core_clk, 12.5 cfg_clk, 25.9 tile_clk (slow corner) | 49.3, 12.6, 25.6 ps |
| tile_clk insertion | under 350 ps | 318.4 ps | 318.1 ps |
| Clock-pin slew, typical corner | at most 60 ps | 46.5 ps | 46.5 ps |
| Signal slew | at most 320 ps | no pin over | no pin over |
| Routing | no marker, no overflow | 0 router markers | 0 router markers, no overflow |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Static IR drop at the parent pads | at most 3% a rail | 2.48% (worst rail) | 2.48% |
| SLVT share | at most 35% of cells | 6.28% (`make slvt`) | 6.28% |
| Idle cell power with nothing outstanding | under 15% of full load | 9.13 mW against 89.50 mW, 10.2% (`make idle-power`, typical corner, extracted parasitics) | the same |
| No control output unknown after reset | none | none (`make xcheck` on the final netlist) | none (`make xcheck` on the RTL) |
| Scan shift through every chain | all bits | 16 chains of 1,308, no mismatch (`make scan-sim`) | the same |
| Spare cells | about 1% of placed cells, one cluster within about 20 um of every row position (release 2.0) | 22 used, 845 free; free spares' worst row position reported, not held: NOR2 49.9, AO21 42.1, NAND2 33.6, OAI21 31.7 um, other kinds within 19.0 um (`make spare-check` with the spare table) | 867 cells (1.2%) in 51 clusters, worst row position 19.1 um from the nearest spare of a kind, 1,581 inputs tied |
| Pins against the released abstract | equal | equal to release 2.0's (`make lef-compare`) | equal to release 1.1's |
| Metal-only change | base layers, cells and layers from V4 up unchanged; at most 150 nets rerouted | 0 cells added, removed, resized or moved; 48 nets rerouted; M1 to M4 and V1 to V3 differ, no other layer (`make held-layers`, `make metal-gds-diff`) | |
| Power on the workload | reported | 87.3 mW, typical corner, 57.6 mW of it the macros | 87.2 mW, 57.5 mW the macros |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

Release 1.0 is signed off: run route_r5 gave **SIGNOFF PASS** for
`huron_bge` in `func` and `shift` at the slow, typical and fast corners,
inside the RTL-freeze outline, and `signoff run --record` on its database
wrote the `huron_bge` rows of `runs/signoff.csv`. The own checks passed on the
same database.

Release 1.1 is signed off: run route_r7, one `make signoff` from a clean
checkout of 8361d03 with an empty `build/`, rebuilt release 1.0 with the same
netlist and figures as route_r5 and **SIGNOFF PASS**, built release 1.1's ECO
on that database and gave **SIGNOFF PASS** for `huron_bge_eco`, and the own
checks passed on both final databases (record `runs/route_r7.rst`). The ECO's
frozen figures meet every goal, `nets_rerouted` 330 against 400. At 8361d03
the `huron_bge_eco` rows of `runs/signoff.csv` come from `signoff run --record`
on run eco_r3's database, which route_r7 rebuilt. `signoff run --release` of
`huron_bge_eco` on route_r7's ECO database, with the locked limits beside the
checkout, gave SIGNOFF PASS under the release bars (30 checks passed, lock
and record among them).

| Check | route_r7, release 1.0 | route_r7, release 1.1 | route_r12 and metal_r5, release 2.0 | metal_r5, release 2.1 |
|---|---|---|---|---|
| size, placement, structure, design, grid, crossings, coverage, bench, lvs, parasitics, electrical, corners, slack, power, macros, routing, rtl, ir, gatesim, drc, mutants, clocks, constrained, exceptions, sdc, record | pass | pass | pass (`record` at 7b6cdc9, and in metal_r5) | pass |
| equiv | pass | pass | pass | **open** on its `tool:` row (4 ECC next states undecided); `make metal-cone-equiv` stands in |
| frozen | not applicable | pass: ports, pins, pin order, outline, clock tree, placement (72 removed cells listed) | not applicable | pass, 18 of 18: base layers, ports, pins, pin order, outline, clock tree, M5 to M9, V4 to V9 |
| goals | pass | pass, 8 of 8 | pass | pass, 8 of 8 |
| lock | not applicable in the clone, which has no locked limits beside it; `signoff run --only lock` passes in the project's checkout | as release 1.0 | pass in `signoff run --release` at 7b6cdc9 from a checkout with the locked limits beside it; not applicable in the clean clones | pass in `signoff run --release` from a checkout with the locked limits beside it; not applicable in the clean clone |
| antenna, rebuilt, levels, faults | not applicable | not applicable | not applicable | not applicable |
| own checks | scan shift, four-state check, clock report, SLVT, idle power: pass | scan shift, four-state check, clock report, SLVT, idle power: pass | scan shift, four-state check, clock report, SLVT, idle power, spare check: pass | scan shift, four-state check on the final netlist, clock report, SLVT, idle power, spare check with the used spares, ECC cone proof, held layers, GDS layers, `event_lost` on 2.0's RTL: pass |

Release 2.0 is signed off: run route_r12, one `make signoff` from a clean
checkout of 853d9d1 with an empty `build/` (record `runs/route_r12.rst`),
built it to its GDS in 2 h 37 min, and every own check passed on its final
database. That `make signoff` failed only `record`, since the `huron_bge`
rows were still release 1.0's. `signoff run --record` on the same database
wrote release 2.0's rows, committed at 7b6cdc9, and `signoff run` at 7b6cdc9
on that database gave **SIGNOFF PASS** (28 passed, `record` among them;
not applicable: lock, frozen, antenna, rebuilt, levels, faults). Between
853d9d1 and 7b6cdc9 only the CI target, the README and `runs/signoff.csv`
changed, and later commits change documents and run records only. `make
handoff` built and read back every view, and `make lef-compare` found the
abstract's outline and all 1,544 signal pins equal to release 1.1's.
`signoff run --release` at 7b6cdc9 on
the same database, from a checkout with the locked limits beside it, gave
SIGNOFF PASS under the release bars (29 passed, `lock` and `record` among
them). No `make signoff` has run from an empty `build/` at 7b6cdc9 itself;
run metal_r5 at 90f99d1, whose release 2.0 stages differ from 7b6cdc9's
only in the order of the ECO route session's timing report, rebuilt every
database byte for byte and gave SIGNOFF PASS with `record` passing.

Release 2.1 is not signed off in full: its sign-off ends at **SIGNOFF
OPEN**, open only on `equiv` (section Release 2.1).

## Known weak spots

* The mutant with the scratchpad gate's test enable stuck at 1 survives
  sign-off's draw (29 of 30 caught). It changes no port, since every
  scratchpad register has an enable, and the sign-off bench may not look
  inside the design. Sign-off's own analysis that sets such a mutant aside
  does not finish on this design. The four-state check counts the edges of
  every regional gated clock in an idle window after the traffic and fails
  with the scratchpad gate held open (`make xcheck-fails`), and the idle
  power check fails with every gate held open.
* A descriptor in the descriptor FIFO cannot hold `BUSY` alone at the
  ports, because the splitter and the counter loop take it within the read
  window. `make busy-proof` proves on the RTL that the term sets `BUSY`; no
  bench run sees it alone.
* The tree stage's prediction places the lowest `core_clk` sink later than
  the routed extraction does: 9.0 ps in route_r12 (298.1 against 289.1 ps)
  and 11.6 ps in route_r9, with the highest 3.3 and 3.8 ps early. The
  window held before the ECO in both, but most of the 15 ps guard at the low
  end was used. Its per-layer clock wire capacitances were fitted once to
  route_r7's extraction.
* No spare flop takes `cfg_clk`: its 110 flops lie among `core_clk` flops
  and never win the vote of the 20 registers nearest a cluster (route_r9
  and route_r12). In route_r9 six of the 51 clusters sat in pin channels,
  three of them in one channel.
* The spare flops are on no scan chain, so logic that a metal-only ECO
  builds from them is not tested by scan. Release 2.1's `EVENT_LOST`
  register (`spare_11_dff`) is one of them: a chain through it would need a
  spare AO22 as its scan multiplexer and a new chain length.
* `EVENT_LOST` can be set for an event that the tile took after
  `tile_rst_n` fell, since `tile_cpl_valid` falls up to 2 `tile_clk` edges
  later. The interface specification gives that window as free.
* Release 2.1's tag gate also runs while the tile leaves events in the
  completion FIFO, where release 2.0 stopped it. Idle power with nothing
  outstanding is unchanged (10.2%).
* Release 2.1 takes all eight NOR2 of clusters 9 to 12, and some of their
  NAND2, AO21 and OAI21. The spare check now measures the spread over the
  free spares only, by cell type, and reports it without holding the 20 um
  target, which was release 2.0's: at the north edge above those clusters
  the worst row position is 49.9 um from a free NOR2, 42.1 um from a free
  AO21, 33.6 um from a free NAND2 and 31.7 um from a free OAI21; every
  other kind stays within 19.0 um (run metal_r5). A next change there takes
  those kinds from farther away or builds them from other kinds.
* Four next states of release 2.1's `u_spad_port.entry_ecc` are proved
  equal to the patched synthesis only by the project's own BDD proof
  (`make metal-cone-equiv`); sign-off's register proof leaves them
  undecided, and under the release bars `signoff run --release` fails on
  that item. The proof covers those four next states, not the whole
  register set, which sign-off's proof decides.
* In release 2.1, `flit_rsp_valid` reaches the tag gate's enable register
  through two spares of cluster 9, and that path has +11.9 ps against its
  input budget at the slow corner, where release 2.0's worst path from that
  port had +36.4 ps. The parent's timing model shows the port's setup
  requirement 26.2 ps larger (integration notes, section Release 2.1).
* The four-state check in netlist mode (`XCHECK_NETLIST`) gives the
  registers without a reset that are still unknown at the reset's release a
  random value, since gates that compute a value and its inverse keep an
  unknown in simulation. Unknown state from those registers is caught in
  RTL mode only.
* `test=event_lost` sees the sweep term alone only in its sweep of the
  reset against a zero, and the write of 1 in the cycle of a set only
  through the order of outcomes as the reset moves. Random traffic allows
  `EVENT_LOST` wherever an event or a recovery zero is possible.
* Shift hold at the fast corner is +0.1 ps in sign-off (route_r12 and
  metal_r5's release 2.0, `axil_wdata[15]` to `u_csr.core_req_wdata[15]`),
  met but with no margin; +1.4 ps in release 2.1 (metal_r5), whose new
  wires add capacitance next to that path.
  The hand-off netlist read-back gives +3.5 ps for the same path. The
  difference is the reference register of the port budgets: the hand-off
  SDC is written once, from a slow-corner session with the kit's Liberty,
  in which the four region gates pass no rising edge in shift (their SE is
  held at 1), so the mean arrival is taken over the 250 ungated registers
  only and picks `u_rst_core.release_chain[1]` (208.9 ps at the fast
  corner). Sign-off picks its reference at each corner over all 10,620
  registers (`u_aligner.beat0_data[0][214]`, 205.5 ps), so the input delay
  starts 3.4 ps earlier. With only that pin replaced in the hand-off SDC,
  the read-back gives +0.14 ps. The sign-off figure is the one that holds
  for the parent. Shift at the slow corner differs for the same reason
  (+11.8 against +3.7 ps). The hand-off still writes one SDC per mode.
* The ECO rounds' detailed route stops on pins without access point
  (DRT-1231) on two scan-enable pins, `u_spad_port.entry_data[1][350]/SE`
  and `u_aligner.beat0_data[0][503]/SE`, in route_r9 and route_r10. Each stop
  costs a route session of about 6 to 12 minutes. The main route leaves
  each of the two nets' wires cut, with no extension, exactly on a detailed
  route worker's edge that crosses the pin's 1.02 um M2 shape (x = 215.460
  and 124.830 um). The incremental route finds an already routed net's pins
  from its wire ends, so the worker on the other side of the cut takes the
  pin, yet none of the pin's access points lie in that worker, and the
  router stops. The rule was read in the router's public source, not in the
  installed build. A script that replays it on route_r10's databases finds
  the first net as the only one in the first pass, where every worker
  opens, and the second among six latent nets in the third pass, where only
  workers with markers open. Neither the ECO's cells nor the spares nor the
  grid take the access. Clearing such nets' wires before the first session
  would avoid the stops, and has not been tried. route_r12, with release
  1.1's pins, did not stop: the replay finds no net there for the first pass
  and five latent ones for the third, whose workers held no markers.

Closed from the 1.x list: release 1.0's bench reset grace-period fault and
the `EVENT_COUNT` fault (`test=resets_random` passes at seeds 25, 78, 84,
138, 192, 314 and 325 with both tile periods, and 200 of 200 seeds with
each, record bench_sweep_r2), `test=gating` leaving the shift clocks in
charge, the successor after tag reuse (now in the interface specification,
section Successor after tag reuse, and checked in every run), the pending
bit's `BUSY` term (`test=quiesce` sees it alone during a long tile reset),
and the tree stage's table of per-zone offsets (2.0's tree stage predicts
from its own global route, and route_r9's routed tree met the window before
any ECO round), and route_r9's ECO round that did not converge (each route
attempt now runs in a session of its own, and route_r10's and route_r12's
rounds routed to 0 markers), and route_r10's pins in 2.0's own order (the
floorplan makes every pin from release 1.1's abstract, and route_r12's
abstract equals it). After release 2.0, the ECO route session's own timing
report, which read the constraints ahead of the extraction and so took the
budgets' reference register on estimates (-16.0 ps where the next round and
sign-off read +3.5 ps in route_r12), reads them after it: in trial t2, the
third round on a copy of route_r12's `9_eco2.odb`, the session reads
+3.5 ps, and its database is byte for byte route_r12's `9_eco3.odb`.
Release 2.0's commit keeps the earlier order, which changes only that
report. The functional ECO's
own timing view was release 1.1's and does not apply to 2.0.

## Release 2.1

Release 2.1 adds `ERROR` bit 3 `EVENT_LOST` (RW1C, core side), set when a
tile reset discards a completion event, and `ID` reads 0x42470004
(interface specification, section Changes in release 2.1). It is made in
the metal layers of release 2.0's final database from the placed spares:
no cell is added, removed, moved or resized, the fill included, and every
layer from M5 and V4 up stays as release 2.0 has it. Release 2.0's RTL,
bench, scripts and constraints stay as they are. `eco/` holds the RTL, bench
and document patches (`rtl.patch`, `tb.patch`, `doc.patch`), which
`make metal-source` applies to a copy under `build/metal/src`, the spare
wiring (`eco/metal.tcl`) and the finish. `signoff/huron_bge_metal.toml` is
its sign-off configuration, with the same locked limits, the patched design
and bench, and a `[frozen]` table on release 2.0's final database. The plan
is in the specification, section Release 2.1, and a fresh review of it gave
rows DR-38 to DR-44 of the design review.

Release 2.1 is commit 90f99d1; later commits change documents, run
records and the text of the `equiv` row in `signoff/pending` only. Its
sign-off is **SIGNOFF OPEN**, open only on `equiv`, so it is not signed off
in full:

* Run metal_r5 (record `runs/metal_r5.rst`) was one `make signoff` in a
  clean clone of 90f99d1 with an empty `build/`, from 23:07 UTC. It rebuilt
  release 2.0 byte for byte against route_r12 (every database to
  `10_final.odb`; the GDS differs in its time stamps only) and gave
  **SIGNOFF PASS** for `huron_bge` (28 passed, `record` among them on
  release 2.0's rows). It built release 2.1 on that final database, byte for
  byte metal_r3's and metal_r4's, and gave `SIGNOFF OPEN huron_bge_metal:
  28 passed; open: equiv` (`record` among the passed, on the committed
  rows). Every own check passed on both databases, each also failing on its
  bad input, and `make signoff` ended with exit status 0 at 02:56 UTC.
* `equiv` leaves four next states of `u_spad_port.entry_ecc`, which the
  change does not touch, undecided. The check's last ABC script (`&fraig
  -x`, `&sat -a` at 50,000 conflicts) stops short of them, and ABC's
  `dprove` proves the check's own miter (`abc.aig` of metal_r5) in
  4.9 s (UNSATISFIABLE). The item stays open on its `tool:` row in `signoff/pending`.
  `make metal-cone-equiv` proves the four next states by BDD on the final
  and the synthesized netlists and stands in for it; it fails when a
  register is paired with its neighbour.
* `signoff run --release` of `huron_bge_metal` on metal_r5's database, from
  a checkout with the locked limits beside it, whose release bars allow
  nothing open, gave `SIGNOFF FAIL huron_bge_metal (not signed off): 29
  passed; failed: equiv` (`lock` and `record` among the passed; exit status
  1), since an open item counts as a failure under those bars. No release
  pass is claimed for 2.1.
* Release 2.0 stays the last release with a full SIGNOFF PASS.

| Figure | route_r12, release 2.0 (metal_r5 rebuilt it byte for byte) | metal_r5, release 2.1 |
|---|---|---|
| sign-off | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 28 passed; open: `equiv` (`tool:` row) |
| spares used / nets rerouted | | 22 spares in clusters 9 to 12 / 48 (goal at most 150) |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (sign-off `frozen` passes 18 of 18; M5 to M9 and V4 to V9 unchanged, `make held-layers`) |
| masks that change | | M1 (via pads), V1, M2, V2, M3, V3, M4 (`make metal-gds-diff`: 7 of 47 layers, all among those that may) |
| func setup / hold, worst corner | +3.5 / +5.0 ps | +3.2 / +5.0 ps |
| shift setup / hold | +3,281 / +0.1 ps | +3,281 / +1.4 ps |
| core_clk / cfg_clk / tile_clk insertion, slow | 292.4-341.6 / 306.8-319.4 / 292.4-318.1 ps | 292.4-341.6 / 307.8-320.4 / 292.4-318.4 ps |
| power / IR drop / idle power / SLVT | 87.2 mW / 2.48% / 10.2% / 6.28% | 87.3 mW / 2.48% / 10.2% / 6.28% |
| bench / gatesim / coverage / mutants | 18 of 18 / 24 of 24 / 99.0, 98.2% / 29 of 30, 20 of 20 | 18 of 18 / 24 of 24 / 99.0, 98.2% / 29 of 30, 20 of 20 |
| router markers / DRC in sign-off | 0 / 0 | 0 / 0 |
| wire length | 580,161 um | 580,868 um |
| free spares, worst row position (reported after 2.1) | every kind within 19.1 um (held at 20 um) | 845 free; NOR2 49.9, AO21 42.1, NAND2 33.6, OAI21 31.7 um, every other kind within 19.0 um |
| abstract against release 2.0's | | equal (`make lef-compare`, metal_r5's hand-off) |

Spares that release 2.1 uses, by cell (`doc/spares.csv` names each with the
net that it drives; a spare with no net there is free for the next change):

| Cell | In the block | Used by 2.1 | Free |
|---|---|---|---|
| INVx1 | 102 | 4 | 98 |
| BUFx2 | 102 | 0 | 102 |
| NAND2x1 | 102 | 3 | 99 |
| NOR2x1 | 102 | 8 | 94 |
| AOI21x1 | 51 | 1 | 50 |
| OAI21x1 | 51 | 2 | 49 |
| AO21x1 | 51 | 3 | 48 |
| XOR2x1 | 51 | 0 | 51 |
| AO22x1 | 51 | 0 | 51 |
| DFFHQNx1 | 51 | 1 (`spare_11_dff`, `clk_tag`) | 50 |
| DFFASRHQNx1 | 51 | 0 | 51 |
| TIEHIx1, TIELOx1 | 51 each | 0 | 51 each |

The used ones all lie in clusters 9 to 12. The spare check on release 2.1's
database measures the spread over the free spares only, by cell type, and
reports it: the 20 um target was release 2.0's.

The changed nets are routed in a session where every other net is a special
wire, and the router checks special wires for parallel spacing only. Sign-off
found 24 corner-spacing and end-of-line misses against held wires in
metal_r1 and 16 in metal_r2. `make metal-route` checks the spliced result
with the router's own rules, turns each marker on a changed net into an
obstruction for the next pass (three passes at most), and fails on any
marker left. Its passes went 16, 4 and 0 markers in metal_r4 and metal_r5.

`make signoff` ends with a non-zero status when either sign-off ends in
anything but PASS or OPEN, or when an own check fails. Handed a saved log
of release 2.1's sign-off whose last line is SIGNOFF FAIL (`make signoff
METAL_SIGNOFF_LOG=...`, in metal_r4's clone at 90f99d1), it ran every own
check on both databases, which passed, and ended with exit status 2.

## Release 2.0

Release 2.0 is one new implementation of `huron_bge` from the RTL up. What
changed, with its reason (specification, section Release 2.0):

| Item | Release 1.1 | Release 2.0 |
|---|---|---|
| `ID`, `STATUS.BUSY`, completion FIFO | release 1.1's as an ECO patch | the same in `rtl/`, `ID` 0x42470003 |
| Rotate select of the aligner | one 6-bit `staged_shift` to 512 multiplexers through an 80/93/29 buffer tree, worst path +4.7 ps after routing | 8 copies, one per group of 8 output bytes (`staged_shift_copy`) |
| Read pointer of the scratchpad port | one `read_ptr` to 676 output bits, worst placed path | 8 copies (`read_ptr_copy`) |
| Spare cells | none | 51 clusters of 17 cells (867 cells), every row position within 20 um of a spare of each kind, listed in `doc/spares.csv` by `make spares-table` |
| Tree targets | per-zone offsets measured on route_r3, routed insertion misjudged by up to 13 ps, 692 sinks padded by the ECO's clock floor | predicted in the same run from a global route, timed as the clock report times it |
| Bench | release 1.1's patch on release 1.0's bench | in `tb/`, with the `EVENT_COUNT`, `test=gating` and successor fixes and the `BUSY` term test |

The worst setup path of release 1.x was the rotate select's buffer tree
(reports of route_r5 and route_r7, slow corner), and that is the reason for
these RTL changes after release 1.0's freeze. The placed run place_r3 found
the scratchpad port's read pointer to have the same structure.

| Figure | route_r7, release 1.1 | route_r12, release 2.0 |
|---|---|---|
| cells at synthesis / placed | 60,918 / 70,406 | 61,947 / 70,189, 867 spares among them |
| worst setup, placed (7_repair, slow) | +36.3 ps (`spad_wr_data[17]`, from `read_ptr`) | +56.1 ps |
| worst setup / hold after detailed routing, before the ECO rounds | -26.3 ps on 77 endpoints / -16.6 ps | -23.2 ps on 17 endpoints / -9.7 ps |
| router markers after detailed routing | 0 | 0 |
| core_clk insertion, routed, before the ECO | 276.7 to 329.2 ps | 289.1 to 340.7 ps (skew 51.6) |
| cfg_clk insertion, routed, before the ECO | 280.9 to 311.7 ps | 306.9 to 319.5 ps |
| tile_clk insertion, routed, before the ECO | | 292.4 to 318.0 ps, the FIFO macros' write clocks included |
| clock sinks padded by the ECO rounds | 692 in the first round (880 over two) | 0 |
| worst func setup, sign-off (slow) | +4.7 ps, `u_aligner.out_data[413]` | +3.5 ps, `tile_desc_data[127]` to the descriptor FIFO RAM (input budget); no aligner path among the worst |
| worst hold, sign-off | +1.4 ps (func, fast) | +5.0 ps func (fast), +0.1 ps shift (fast) |
| wire length, final | 600,759 um | 580,161 um |
| power, typical corner / IR drop | 88.9 mW / 2.47% | 87.2 mW / 2.48% |
| idle power | 9.08 against 92.20 mW (9.8%) | 9.13 against 89.50 mW (10.2%) |
| core_clk / cfg_clk / tile_clk insertion, final, slow | 285.7-330.7 / 290.7-317.6 / 287.8-307.5 ps | 292.4-341.6 / 306.8-319.4 / 292.4-318.1 ps |
| SLVT share | 6.55% | 6.28% |
| pins against release 1.1's abstract | | equal (`make lef-compare`) |

Run route_r10 (record `runs/route_r10.rst`) built the same changes with the
pins that `place_pins` gave 2.0's netlist, and 1,368 of its 1,544 signal
pins differed from release 1.1's. Since c5321b8 the floorplan makes every
signal pin from `flow/pins.csv`, which `scripts/pin_table.py` wrote from
release 1.1's abstract (built at 8361d03 by run route_r7's `make handoff`),
and `make check-floorplan` compares each pin with it. `make lef-compare
REFERENCE_LEF=...` compares a hand-off abstract's outline and every pin's
direction, layers and shapes with that abstract, and route_r12's passed.
The outline and the power grid are unchanged from release 1.1.

## Release 1.0

Release 1.0 is commit 5d672bb. It went out from run route_r4 (record
`runs/route_r4.rst`), which gave SIGNOFF PASS in both modes at every corner,
and `signoff run --release` on that database at commit ac6a427 gave SIGNOFF
PASS under the release bars. Run route_r5 then rebuilt it with one `make
signoff` from a clean checkout of 5d672bb (record `runs/route_r5.rst`): SIGNOFF
PASS, every own check passed, and the figures above and the `huron_bge` rows
of `runs/signoff.csv` come from it. Release 2.0 changed its RTL and
scripts, so it is rebuilt from its own commit.

## Release 1.1

Release 1.1 is a functional change made as an ECO on release 1.0's final
database. Release 1.1 is commit 8361d03, from which run route_r7's `make
signoff` rebuilt both releases in a clean clone with an empty `build/` (record
`runs/route_r7.rst`): SIGNOFF PASS for release 1.0 and for release 1.1, and
every own check passed on both final databases. Later commits change
documents and run records only.

What changes at the ports and registers (interface specification, section
Changes in release 1.1):

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| `ID` | 0x42470001 | 0x42470002 |
| `STATUS.BUSY` | contexts, tags, slots and writes outstanding | also a descriptor in the descriptor FIFO, the counter loop and its sweep, pending-event bits and events that the tile has not taken |
| Completion FIFO | 8 events, and one more in the register that drives `tile_cpl_*` | 8 events, the one on `tile_cpl_*` included |
| Ports, pins, timing budgets | | unchanged |

A descriptor accepted on `tile_desc_*` shows in `BUSY` at the latest from the
fourth `core_clk` edge after its `tile_clk` edge. Software must start a
`STATUS` read at least 2 `tile_clk` periods plus 4 `core_clk` periods after
the last descriptor was accepted.

The ECO's scripts (`eco/`) and its configuration
(`signoff/huron_bge_eco.toml`) belong to release 1.1 and stay at its commit.
There, `eco/rtl.patch` and `eco/tb.patch` patch a copy of `rtl/` and `tb/`,
`eco/cone.py` finds the 101 gates that release 1.0's netlist lacks and proves
each target with yosys `sat`, and `eco/functional.tcl` builds them in release
1.0's final database with no released cell moved. Release 2.0 holds the same
change in `rtl/` and `tb/`.

| Frozen figure | Goal | route_r7 |
|---|---|---|
| `cells_added` | at most 440 | 109 |
| `cells_removed` | at most 200 | 72 (each listed in `except`) |
| `cells_resized` | 0 | 0 |
| `cells_moved` | 0 | 0 |
| `nets_rerouted` | at most 400 | 330 |

`nets_rerouted` counts every added and removed net as well as each released
net that is routed again. The first patch (run eco_r1) copied the changed
registers' whole cones and read 799; smaller patches on the earlier
completion FIFO read side read 505 and 429 (run eco_r2), and most of each was
that read side's next-entry lookahead, which the present read side does not
need.

| Figure | Release 1.0 (route_r5, route_r7) | Release 1.1 (route_r7) |
|---|---|---|
| func setup, slow | +4.7 ps | +4.7 ps (`u_aligner.out_data[413]`, as in release 1.0) |
| func hold, fast | +5.0 ps | +1.4 ps (`u_csr.axil_rdata[1]` to a scan input) |
| shift setup / hold | +3,249 / +5.0 ps | +3,242 / +1.4 ps |
| cells synthesized / placed | 61,265 / 70,369 | 60,918 / 70,406 |
| wire length | 599,240 um | 600,759 um |
| IR drop, worst rail | 2.47% | 2.47% |
| power, typical corner | 88.9 mW | 88.9 mW |
| bench | 12 of 12 | 12 of 12, `test=quiesce` included |
| coverage | 99.0% lines, 98.2% branches | 99.0% lines, 98.2% branches |
| mutants | 29 of 30, 20 of 20 control | 29 of 30, 20 of 20 control |
| core_clk insertion, slow | 285.6 to 330.7 ps | 285.7 to 330.7 ps (skew 45.0) |

The patched bench's `test=quiesce` fails on release 1.0's RTL (`make
eco-quiesce-release` at 8361d03): "quiesce case a, every line written and the
events of the descriptors not taken: STATUS.BUSY reads 0 (STATUS 00000001)
while work is held".

`make handoff handoff-fails` in route_r7's clone built every view of release
1.1 from the ECO's final database and read each one back, and each reader
refused a truncated copy: the GDS with the die at the frozen outline, the
LEF, the Liberty models of both modes at both corners (each written in a
session of its own corner), the netlist timed with each mode's SDC and the
SPEF at func setup +4.72 ps and hold +9.20 ps (slow) and +1.41 ps (fast), and
both clock reports end with all targets met (`runs/route_r7.rst`).

## RTL freeze

Release 2.0's RTL is frozen at commit 7d1ca04, the last commit that changed
`rtl/`, with release 1.1's behaviour, the select copies and the bench fixes in.
Its placed timing at the slow corner was +50.6 ps worst slack with no failing
endpoint (7_repair of route_r8 and route_r9, byte for byte equal), inside the
5% of the period that the freeze allows. Later RTL changes need a reason from
a report, a review or a failing test. Release 1.0's RTL was frozen at
2210050.

The floorplan and power grid are release 1.0's, and every signal pin stands
where releases 1.0 and 1.1 have it (`flow/pins.csv`). The frozen
floorplan, sized from the synthesized standard-cell area and the nine macros
at a 1.6:1 core and 52% starting utilization, gives this outline:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 219.942 | 138.24 | 30,404.8 |
| Core | 217.782 | 136.08 | 29,635.8 |

The 7,846 um2 of standard cells at release 1.0's synthesis and the 7,535 um2
of macros need 29,579 um2 at 52%. Rounded up to whole rows and sites, the
core gives a starting utilization of 51.9%. The die area is the value for
`die_area_um2`.

## Building and testing

| Command | What it does |
|---|---|
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make pytest` | reference model tests |
| `make model` | both Murphi models (Debian package `rumur`), outside CI |
| `make synth floorplan place repair` | flow stages, each saving a database under `build/flow/results`; synthesis fails unless the netlist holds all 48 rotate select copies and 8 read pointer copies |
| `make check-select-copies-fails` | the copy count on a netlist with one select copy taken out, which must fail |
| `make busy-proof`, `make busy-proof-fails` | yosys proof on the RTL that a descriptor in the descriptor FIFO and a pending-event bit each set `STATUS.BUSY`, and the same proof failing with each term dropped |
| `make spare-check`, `make spare-check-fails` | spare cells of a database (`SPARE_DB`, default the detailed placement): count per cluster and kind, every row position within 20 um of each kind (the worst distance of each kind printed), inputs tied, outputs open, dont_touch, flop clocks; and the same check on a copy with a cluster removed, an input open and two flop clocks broken |
| `make spares-table` | writes `doc/spares.csv` from the final database, or from `SPARE_TABLE_DB`, with the net that each used spare drives; a spare with no net there is free (the committed table is release 2.1's, from metal_r5's final database) |
| `make check-floorplan`, `make check-floorplan-fails` | floorplan and scan targets on the placed design, every signal pin against `flow/pins.csv`, and the same check on a copy with one pin on the wrong edge and one a track off its place |
| `python3 scripts/pin_table.py RELEASE.lef flow/pins.csv` | writes the pin table from a released abstract (the committed table is from release 1.1's, built by `make handoff` at 8361d03) |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture` | the placed layout picture |
| `make picture-final FINAL_DEF=...` | the layout picture of a routed DEF, cells coloured by unit, into `build/layout.png` |
| `make xcheck`, `make xcheck-fails` | four-state reset check in Icarus, with every regional gated clock still in an idle window after the traffic; and the same bench with a planted unknown, and with the scratchpad gate held open |
| `make slvt`, `make slvt-fails` | SLVT share of the repaired placement, and the same under a 1% limit |
| `make scan cts shift-repair route eco gds` | back-end stages under `build/backend`: scan stitching by location, clock tree balanced on its own global route, shift-mode hold repair, routing, three ECO rounds on the routed database (clock floor, threshold swaps, repair, shift-mode hold guard, incremental route), fill and GDS |
| `make scan-sim scan-sim-fails SCAN_DB=...` | shift simulation through every chain of a stitched database, and the same with a broken chain |
| `make clock-report`, `make clock-report-fails` | per-region insertion and skew at both corners on the final database with its parasitics, and the same under a tightened ceiling |
| `make idle-power`, `make idle-power-fails` | idle against full-load cell power of the final netlist at the typical corner, and the same on a bad input |
| `make pads` | writes the parent pad feed points for the drop analysis (`signoff/huron_bge.pads.toml`) from the power grid |
| `make signoff` | from a clean checkout: every stage to the GDS, `signoff run` in both modes at every corner and the own checks on its final database (`make -k own-checks` runs each past a failing one); then release 2.1 on its final database, with its sign-off and own checks; each sign-off step passes only on a last log line SIGNOFF PASS or OPEN, and `SIGNOFF_LOG=` or `METAL_SIGNOFF_LOG=` hands a step a saved log instead of a run. In metal_r5: 2 h 14 min to release 2.0's GDS, 2 h 46 min to its own checks' end, 3 h 01 min to release 2.1's GDS and held-layer check, 3 h 49 min in all on 15 cores (route_r12: 2 h 37 min to the GDS; route_r10, with three route sessions stopped on pins without access, 3 h 41 min to the GDS), outside CI |
| `make metal-source`, `make metal-synth`, `make metal-function` | release 2.1's patched copy, its synthesis, and its lock, design and bench checks |
| `make metal-event-lost-release`, `make metal-event-lost-release-fails` | the patched bench's `test=event_lost` on release 2.0's RTL, which must fail; and the same check handed the patched RTL, where the run passes and the check must fail |
| `make metal-layout` | release 2.1 on release 2.0's final database: spare wiring (`eco/metal.tcl`), `make metal-route` (changed nets on M2 to M4 with every other net held, and the router's rule check of the result), finish, `make held-layers` |
| `make held-layers`, `make held-layers-fails` | cells, rerouted nets and every shape from M5 up against release 2.0's database, and the same with one M5 wire moved |
| `make metal-cone-equiv`, `make metal-cone-equiv-fails` | BDD proof of the ECC next states that sign-off leaves undecided, and the same with a register paired with its neighbour |
| `make metal-gds-diff`, `make metal-gds-diff-fails` | per-layer XOR of release 2.0's and 2.1's GDS, which fails when a layer other than M1 to M4 and V1 to V3 differs or when none does; and the same on a copy of 2.1's GDS with a 1 um square added on M5 |
| `make metal-signoff` | the patched sources and synthesis, `signoff run signoff/huron_bge_metal.toml` and the own checks on release 2.1's database; `make signoff` runs it after release 2.0's |
| `make spare-check SPARE_USED_TABLE=doc/spares.csv`, `make spare-check-used-fails` | the spare check with the used spares against the table, the spread of the free spares reported per cell type and not held; and the same with a wrong net for one used spare, and with every XOR2 listed as used, which must fail with no free XOR2 |
| `python3 scripts/lib_diff.py BEFORE.lib AFTER.lib` | how two hand-off Liberty models differ, table by table: tables in one only, tables that differ, and the largest change of each timing type (a report) |
| `make xcheck XCHECK_NETLIST=...` | the four-state check on a gate-level netlist, with cell models made by Yosys from the Liberty |
| `make lef-compare REFERENCE_LEF=...`, `make lef-compare-fails` | the hand-off abstract's outline and pins against a released abstract, and the same against a copy with one pin moved |
| `make ci` | function, pytest, xcheck, the `BUSY` proof, placement, the select copy count, the spare check, the floorplan checks and early sign-off, each with its failing case, and release 2.1's lock, design and bench checks, its synthesis and the used-spare failing case; the function checks and the flow run side by side (12 threads); `.ci/run` calls it |

The test command is `bash .ci/run`.

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff`, and reads each one back with the tool that will consume it.
Release 1.1's views come from `make handoff` at its commit. `make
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
