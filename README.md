# Huron-BGE

Huron-BGE is the bulk get engine of one scale-up port of a training
accelerator. Kernels post 128-bit get descriptors on the tile clock; the engine
cuts them into 128-byte line requests to the flit layer, lands the out-of-order
512-bit response beats in a 64-line buffer, aligns them, adds SEC-DED check
bits and writes them to the scratchpad. A completion counter per descriptor
group counts the lines outstanding, and an event goes back to the tile when it
reaches zero. The block is one flat level, `huron_bge`, in ASAP7 at a 1.125 GHz
core clock, with nine SRAM macros. Releases up to 2.1 ran at 1.0625 GHz. The
specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`.

The current release is 2.1 (commit 90f99d1, run metal_r5), a metal-only
change on release 2.0's layout that adds `ERROR.EVENT_LOST` and makes `ID`
read 0x42470004. It is **not signed off in full**. Its sign-off ends at
**SIGNOFF OPEN**, with every check passed but the register proof (`equiv`),
which the sign-off command leaves undecided on four next states that the
change does not touch. Release 2.0 (commit 7b6cdc9, run route_r12, rebuilt
byte for byte in metal_r5) is the last release with a full **SIGNOFF PASS**.
Release 3.0, the 112G speed grade, is in work at HEAD. It is a new
implementation with `core_clk` at 888.889 ps, release 2.1's function in the
RTL and release 2.x's outline, pins and supply pins. Its RTL freeze is
commit 76f0a5a, whose RTL is f50cb52's with one comment added. f50cb52 mends
two faults at the reset ports that releases 2.0 and 2.1 still have (section
Known weak spots). The 3.0 figures below come
from that RTL: the function checks and the reset check (run sg_reset_r1),
and run sg_place_r5 through placement and the tree. 3.0 is not yet routed,
so it has no sign-off verdict, and its layout and timing figures are the
tree stage's estimates.

![Placed layout of release 3.0's trial (run sg_place_r5): landing datapath in green at the south-west, the write path in red along the south and east, the nine macros in grey](runs/sg_place_r5.png)

## Releases

| Release | Commit | What it is | How it is rebuilt |
|---|---|---|---|
| 1.0 | 5d672bb | the first implementation | `make signoff` at 5d672bb (run route_r5) |
| 1.1 | 8361d03 | a functional ECO on 1.0's layout: `STATUS.BUSY` counts what a core reset would lose, `ID` 0x42470002 | `make signoff` at 8361d03 builds 1.0 and then the ECO on its database (run route_r7) |
| 2.0 | 7b6cdc9 | a new implementation with 1.1's behaviour, `ID` 0x42470003, spare cells | `make signoff` at 7b6cdc9 (run route_r12: the layout by `make signoff` at 853d9d1, whose flow files are 7b6cdc9's, and `signoff run` at 7b6cdc9 with 2.0's rows) |
| 2.1 | 90f99d1 | a metal-only change on 2.0's layout: `ERROR.EVENT_LOST`, `ID` 0x42470004; SIGNOFF OPEN, open only on `equiv` (`tool:` row) | `make signoff` at 90f99d1 builds 2.0 and then 2.1 on its final database (run metal_r5: SIGNOFF PASS for 2.0, SIGNOFF OPEN for 2.1) |
| 3.0 | in work at HEAD | the 112G speed grade: core_clk 888.889 ps, release 2.1's function in the RTL | not yet built to GDS |

## Targets and results

The limits are release 3.0's (`signoff/huron_bge.limits.toml`). Release 2.1's
figures come from run metal_r5, one `make signoff` of releases 2.0 and 2.1 in
a clean clone of 90f99d1 (record `runs/metal_r5.rst`, sign-off figures in
`runs/signoff.csv`). They were measured at 2.1's own clock, 1.0625 GHz,
against 2.x's limits, which differ only in the clocks and in the write rate
(`bench_write_gbps` at least 425 Gb/s). Its 490.9 Gb/s is 519.8 Gb/s as
`port_write_gbps`. Timed at 888.889 ps, 2.1's layout misses setup by up to
45.3 ps on 156 endpoints (run sg_existing). Release 2.0's figures equal
2.1's except where section Release 2.0 says otherwise, release 1.1's are in
run route_r7's record and release 1.0's in route_r5's. Layout, power and
timing figures rest on typical-only SRAM views and are estimates.

| Target | Limit | Release 3.0 (in work) | Release 2.1 (metal_r5) |
|---|---|---|---|
| Scratchpad write rate at the port's clock (`port_write_gbps`, test=workload) | `bench_write_gbps` x 1.125/1.0625, at least 450 Gb/s | 518.3 (`bench_write_gbps` 489.5 at 888.889 ps, `make function`) | 490.9 as `bench_write_gbps` at 1.0625 GHz |
| Beat trip without contention (`bench_beat_latency_cycles`) | at most 11 cycles | 10 | 10 |
| Bench runs | all pass | 18 of 18 on the RTL at 888.889 ps, `test=tile_reset_drain` among them; gate-level not yet run | 18 of 18 on the RTL, 24 of 24 gate-level, with 2.1's bench; `test=tile_reset_drain` not run on 2.1, and it fails on e349652, whose splitter and sequencer terms are 2.1's |
| Line and branch coverage | 90% | 98.9% lines, 98.1% branches | 99.0% lines, 98.2% branches |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 control | 29 of 30, 20 of 20 |
| Control outputs low from the 4th edge of their clock after the resets fall, from a random power-up (`make reset-start`) | none late | none in 56,000 power-ups (run sg_reset_r1) | not run on 2.1; late in about 1 power-up in 110 with the resets asserted before the clocks on e349652, whose wake and reset terms are 2.1's |
| Die area (`die_area_um2`) | at most 30,405 um2 | 30,404.8, 2.x's outline (the floorplan is unchanged) | 30,404.8 (219.942 x 138.24 um) |
| Cells | about 60,000 | 59,214 synthesized, 64,454 placed and repaired (run sg_place_r5) | 61,860 synthesized from the patched RTL, and release 2.0's 70,189 placed cells with 22 spares now in use |
| Netlist against RTL (sign-off `rtl`) | proved | not yet measured | pass |
| Register proof against the synthesized netlist (sign-off `equiv`) | proved | not yet measured | **open**: 4 of 10,520 next states undecided (`tool:` row), proved by BDD with `make metal-cone-equiv` at 90f99d1 |
| Setup and hold, func, slow and fast corners | 0 | not yet routed; +52.1 ps on every `core_clk` path at placement; after the tree (estimate) setup +24.0 ps with no failing endpoint and every class at or above release 2.0's loss from the tree to sign-off, the scratchpad outputs by 1.0 ps; hold +5.0 ps (sg_place_r5) | setup +3.2 ps, hold +5.0 ps (worst of the corners) |
| Setup and hold, shift | 0 | not yet measured | setup +3,281 ps, hold +1.4 ps (recovery and removal included) |
| Clock insertion, core_clk and cfg_clk, slow corner | 280 to 350 ps | predicted by the tree stage: core_clk 298.1 to 330.6 ps, cfg_clk 303.5 to 315.3 ps (run sg_place_r5); not yet routed | core_clk 292.4 to 341.6 ps, cfg_clk 307.8 to 320.4 ps (`make clock-report`) |
| The same on the routed database before any ECO round | 280 to 350 ps | not yet measured | release 2.0's tree (route_r12): core_clk 289.1 to 340.7 ps, cfg_clk 306.9 to 319.5 ps |
| Clock sinks padded by the ECO rounds | at most 50 | not yet measured | 0 in release 2.0's three rounds, none added by 2.1 |
| Clock skew | under 80 ps per domain | predicted: 32.5 ps core_clk, 11.8 cfg_clk, 28.3 tile_clk at the slow corner (sg_place_r5) | 49.3 ps core_clk, 12.5 cfg_clk, 25.9 tile_clk (slow corner) |
| tile_clk insertion | under 350 ps | predicted 331.4 ps (sg_place_r5) | 318.4 ps |
| Clock-pin slew, typical corner | at most 60 ps | not yet measured | 46.5 ps |
| Signal slew | at most 320 ps | not yet measured | no pin over |
| Routing | no marker, no overflow | not yet measured | 0 router markers |
| DRC and LVS | no class beyond a stock block's | not yet measured | pass |
| Static IR drop at the parent pads | at most 3% a rail | not yet measured | 2.48% (worst rail) |
| SLVT share | at most 35% of cells | 2.9% after placement repair (sg_place_r5) | 6.28% (`make slvt`) |
| Idle cell power with nothing outstanding | under 15% of full load | not yet measured | 9.13 mW against 89.50 mW, 10.2% (`make idle-power`, typical corner, extracted parasitics) |
| No control output unknown after reset | none | not yet measured on a final netlist; none on the RTL and on the tree stage's netlist (sg_place_r5) | none (`make xcheck` on the final netlist) |
| Scan shift through every chain | all bits | not yet measured | 16 chains of 1,308, no mismatch (`make scan-sim`) |
| Spare cells | about 1% of placed cells, one cluster within about 20 um of every row position | not yet measured | 867 cells (1.2%) in 51 clusters, 22 used and 845 free. The free ones' worst row position is reported, not held: NOR2 49.9, AO21 42.1, NAND2 33.6, OAI21 31.7 um, other kinds within 19.0 um |
| Pins against the released abstract | equal | not yet measured | equal to release 2.0's (`make lef-compare`) |
| Power on the workload | reported | not yet measured | 87.3 mW, typical corner, 57.6 mW of it the macros |

`runs/runs.rst` holds the run table and a record of each run that decided
something.

## Status

Release 1.0 is signed off. Run route_r5, one `make signoff` from a clean
checkout of 5d672bb, gave **SIGNOFF PASS** for `huron_bge` in `func` and
`shift` at the slow, typical and fast corners, inside the RTL-freeze outline
(28 passed, with lock, frozen, antenna, rebuilt, levels and faults not
applicable). The own checks passed on the same database.

Release 1.1 is signed off. Run route_r7, one `make signoff` from a clean
checkout of 8361d03, rebuilt release 1.0 with route_r5's netlist and figures
and **SIGNOFF PASS**, then built the ECO on that database and gave **SIGNOFF
PASS** for `huron_bge_eco` (29 passed, with lock, antenna, rebuilt, levels
and faults not applicable). The own checks passed on both final databases,
and `signoff run --release` of the ECO gave SIGNOFF PASS (30 passed).

Release 2.0 is signed off. Run route_r12 built it from a clean checkout of
853d9d1, and `signoff run` at 7b6cdc9 on that database gave **SIGNOFF PASS**
(28 passed, with lock, frozen, antenna, rebuilt, levels and faults not
applicable). `signoff run --release` gave SIGNOFF PASS (29 passed). Run
metal_r5 rebuilt it byte for byte with the same verdict, `record` passing.

Release 2.1 is not signed off in full. Run metal_r5 gave **SIGNOFF OPEN** for
`huron_bge_metal` (28 passed, with lock, antenna, rebuilt, levels and faults
not applicable), open only on `equiv`, and `signoff run --release` fails on
that item. Every own check passed.

`lock` is not applicable in a clean clone, which has no locked limits beside
it. It passed in each `signoff run --release`, which ran beside the locked
limits, and for releases 1.0 and 1.1 also in `signoff run --only lock` in
the project's checkout.

Release 3.0 is not yet built to GDS and has no sign-off verdict.
`signoff/pending` is empty.

## Known weak spots

### Release 3.0

* Four of sign-off's 30 drawn mutants survive (26 caught, the bar is 26),
  where 2.x's draw left one. Each changes only when a gated clock runs, which
  no port shows, and the sign-off bench may not look inside the design, so
  none has a bench test: the reset value of the sequencer's `stop_wake` copy
  stuck at 1 (the core reset already holds the request gate open in reset
  and for two cycles after it), `|fifo_after` stuck at 1 in the wake, which
  holds the wake's FIFO reset term and so the request and tag gates'
  enables, the test-mode select of `u_rst_core.rst_early_n` stuck at 1,
  which gives the wake the raw core reset and opens the gates one edge
  earlier at assertion (run sg_reset_r1), and 2.x's scratchpad gate test
  enable.
* The scratchpad outputs have +47.9 ps after the tree in sg_place_r5, and
  release 2.0 lost 46.9 ps on that class between the tree and sign-off, all
  of it in routing, which leaves +1.0 ps. The tree stage's repair works every
  path to a 47 ps margin.
* No pad moved ahead of the land gate in sg_place_r3 or sg_place_r5. The
  wake into the gate's enable reads +28.3 ps after the tree in sg_place_r5,
  where sg_cts_r4 read -10.3 ps on the same RTL path, so the class moves by
  tens of ps between placements. Release 2.0 gained 25 ps on it between the
  tree and sign-off.
* Between two global routes of the tree, single zones move by up to 16 ps
  and the landing input registers by more. The tree stage settles the sinks
  with floor and ceiling passes after its last prediction, three at most,
  and fails when a sink stays outside its band.
* The tags cover about 640 cycles of the link's round trip. If the link's
  round trip stays 600 ns, that is 675 cycles at 888.9 ps, and the engine
  would run about 5% under the port's rate on such a link (specification,
  section Tags and credits).
* A scratchpad read pointer copy that is upset, or left changed after scan,
  stays wrong until a core reset, since each copy toggles on its own where
  release 2.x's reloaded from `read_ptr` every cycle. No reachable state from
  reset leads there (the review of the scratchpad side, which gave row DR-49).
* The pins of one byte-lane pair spread over up to 37 um of the 44 um
  scratchpad pin window, so the read pointer copies' grouping by byte lane
  is not local on the die.
* The chains hold 665 or 666 flops (sg_place_r5), where 2.x's held 653 or 654,
  because the pointer and select copies are flops.
* The gate enables take the core reset's assertion after one synchronizer
  flop (`rst_early_n`), so it has under a cycle to resolve there. A late
  resolution opens the gates for the 4th edge, and a gated port output can
  then still be high at that edge, as in release 2.x (design review row
  DR-50). Sign-off's `crossings` has not yet run on this RTL's netlist.
* The edge counts at the ports start where the reset's fall reaches the
  synchronizer, up to 0.8 ns after the pin (DR-51). No project test models
  that delay.
* `make reset-start` finds the release 2.x fault in about 1 power-up in 110
  with the resets asserted before the clocks, but only 1 in 6,000 with the
  clocks running first, so its 40,000 clocks-first power-ups alone would miss
  it a few times in a thousand. `test=tile_reset_drain` runs at the bench's
  8 contexts only.

### Release 2.x

The 3.0 rebuild removes six of them:

* A tile reset in the drain time after a core reset lets each context that
  holds the tag of its next line send that line at once, before the drain
  has ended, and a response to the same tag from before the core reset
  then lands as the new line, with no error flag. In 3.0 such a line waits
  for the drain (`test=tile_reset_drain`, run sg_reset_r1).
* From a random power-up state, `flit_rsp_credit` or `spad_wr_valid` can
  still be high at the 4th core edge after the resets fall, about 1
  power-up in 110 with the resets asserted before the clocks start and 1 in
  6,000 with the clocks running first, since a region whose gate is closed
  first clocks its reset at edge 4. A ready scratchpad then takes a write of
  random address and data. In 3.0 every gate is open for edge 3 (`make
  reset-start`, run sg_reset_r1).

* Release 2.1's `EVENT_LOST` register is a spare flop (`spare_11_dff`) on no
  scan chain, since a chain through it would need a spare AO22 as its scan
  multiplexer and a new chain length. In 3.0 it is an ordinary register on
  the scan chains.
* Sign-off's register proof leaves four next states of release 2.1's
  `u_spad_port.entry_ecc` undecided. Only the project's own BDD proof covers
  them (`make metal-cone-equiv` at 90f99d1), for those four next states
  alone, and `signoff run --release` fails on the item. This `tool:` row does
  not apply to 3.0, which is synthesized whole.
* In release 2.1, `flit_rsp_valid` reaches the tag gate's enable register
  through two spares of cluster 9, with +11.9 ps against its input budget at
  the slow corner, where release 2.0's worst path from that port had
  +36.4 ps. The parent's timing model shows the port's setup requirement
  26.2 ps larger (integration notes, section Release 2.1). In 3.0 no spare
  lies on that path.
* Release 2.1 takes all eight NOR2 of clusters 9 to 12, and some of their
  NAND2, AO21 and OAI21. At the north edge above those clusters the worst row
  position is 49.9 um from a free NOR2, 42.1 um from a free AO21, 33.6 um
  from a free NAND2 and 31.7 um from a free OAI21, and every other kind stays
  within 19.0 um (run metal_r5). The spare check with a spare table measures
  the free spares only, by cell type, and reports the spread without holding
  release 2.0's 20 um target. These figures apply to 2.1's layout only, where
  a next change would take those kinds from farther away or build them from
  other kinds.

The others stand:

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
  window. `make busy-proof` proves on the RTL that the term sets `BUSY`, and
  no bench run sees it alone.
* The tree stage's prediction places the lowest `core_clk` sink later than
  the routed extraction does, by 9.0 ps in route_r12 (298.1 against
  289.1 ps) and 11.6 ps in route_r9, with the highest 3.3 and 3.8 ps early.
  The window held before the ECO in both, but most of the 15 ps guard at the
  low end was used. Its per-layer clock wire capacitances were fitted once
  to route_r7's extraction.
* No spare flop takes `cfg_clk`. Its 110 flops lie among `core_clk` flops
  and never win the vote of the 20 registers nearest a cluster (route_r9 and
  route_r12). In route_r9 six of the 51 clusters sat in pin channels, three
  of them in one channel.
* The spare flops are on no scan chain, so logic that a metal-only ECO
  builds from them is not tested by scan.
* `EVENT_LOST` can be set for an event that the tile took after
  `tile_rst_n` fell, since `tile_cpl_valid` falls up to 2 `tile_clk` edges
  later. The interface specification gives that window as free.
* Release 2.1's tag gate also runs while the tile leaves events in the
  completion FIFO, where release 2.0 stopped it. Idle power with nothing
  outstanding is unchanged (10.2%).
* The four-state check in netlist mode (`XCHECK_NETLIST`) gives the
  registers without a reset that are still unknown at the reset's release a
  random value, since gates that compute a value and its inverse keep an
  unknown in simulation. Unknown state from those registers is caught in
  RTL mode only.
* `test=event_lost` sees the sweep term alone only in its sweep of the
  reset against a zero, and the write of 1 in the cycle of a set only
  through the order of outcomes as the reset moves. Random traffic allows
  `EVENT_LOST` wherever an event or a recovery zero is possible.
* Shift hold at the fast corner is +0.1 ps in sign-off for release 2.0
  (route_r12 and metal_r5, `axil_wdata[15]` to `u_csr.core_req_wdata[15]`),
  met with no margin, and +1.4 ps in release 2.1, whose new wires add
  capacitance next to that path. The hand-off netlist read-back gives
  +3.5 ps for the same path, because it takes another reference register
  for the port budgets. The hand-off SDC is written once, from a slow-corner
  session with the kit's Liberty, in which the four region gates pass no
  rising edge in shift (their SE is held at 1). The mean arrival is then
  taken over the 250 ungated registers only and picks
  `u_rst_core.release_chain[1]` (208.9 ps at the fast corner). Sign-off
  picks its reference at each corner over all 10,620 registers
  (`u_aligner.beat0_data[0][214]`, 205.5 ps), so its input delay starts
  3.4 ps earlier. With only that pin replaced in the hand-off SDC, the
  read-back gives +0.14 ps. The sign-off figure is the one that holds for the
  parent. Shift at the slow corner differs for the same reason (+11.8 against
  +3.7 ps). The hand-off still writes one SDC per mode.
* The ECO rounds' detailed route stopped on pins without access point
  (DRT-1231) at two scan-enable pins, `u_spad_port.entry_data[1][350]/SE`
  and `u_aligner.beat0_data[0][503]/SE`, in route_r9 and route_r10. Each
  stop costs a route session of about 6 to 12 minutes. The main route leaves
  each of the two nets' wires cut, with no extension, exactly on a detailed
  route worker's edge that crosses the pin's 1.02 um M2 shape (x = 215.460
  and 124.830 um). The incremental route finds an already routed net's pins
  from its wire ends, so the worker on the other side of the cut takes the
  pin, yet none of the pin's access points lie in that worker, and the
  router stops. The rule was read in the router's public source, not in the
  installed build. A script that replays it on route_r10's databases finds
  the first net as the only one in the first pass, where every worker opens,
  and the second among six latent nets in the third pass, where only workers
  with markers open. Neither the ECO's cells nor the spares nor the grid take
  the access. Clearing such nets' wires before the first session would avoid
  the stops and has not been tried. route_r12, with release 1.1's pins, did
  not stop. The replay finds no net there for the first pass and five latent
  ones for the third, whose workers held no markers.

Release 2.0 closed these from the 1.x list:

* release 1.0's bench reset grace-period fault and the `EVENT_COUNT` fault
  (`test=resets_random` passes at seeds 25, 78, 84, 138, 192, 314 and 325
  with both tile periods, and 200 of 200 seeds with each, record
  bench_sweep_r2)
* `test=gating` leaving the shift clocks in charge
* the successor after tag reuse, now in the interface specification
  (section Successor after tag reuse) and checked in every run
* the pending bit's `BUSY` term, which `test=quiesce` sees alone during a
  long tile reset
* the tree stage's table of per-zone offsets, since 2.0's tree stage
  predicts from its own global route and route_r9's routed tree met the
  window before any ECO round
* route_r9's ECO round that did not converge, since each route attempt runs
  in a session of its own and route_r10's and route_r12's rounds routed to
  0 markers
* route_r10's pins in 2.0's own order, since the floorplan makes every pin
  from release 1.1's abstract and route_r12's abstract equals it
* the functional ECO's own timing view, which was release 1.1's and does not
  apply to 2.0

After release 2.0, the ECO route session reads the constraints after its
extraction, where it had read them before and so took the budgets'
reference register on estimates (-16.0 ps in route_r12 where the next round
and sign-off read +3.5 ps). In trial t2, the third round on a copy of
route_r12's `9_eco2.odb`, the session reads +3.5 ps, and its database is
byte for byte route_r12's `9_eco3.odb`. Release 2.0's commit keeps the
earlier order, which changes only that report.

## Release 2.1

Release 2.1 adds `ERROR` bit 3, `EVENT_LOST` (RW1C, core side), set when a
tile reset discards a completion event, and makes `ID` read 0x42470004
(interface specification, section Changes in release 2.1). It was made in the
metal layers of release 2.0's final database from 22 placed spares in
clusters 9 to 12, which `runs/metal_r3.rst` lists. No cell was added,
removed, moved or resized, the fill included, 48 nets were routed again on
M2 to M4 (at most 150), and only M1 to M4 and V1 to V3 differ from release
2.0's GDS. Rows DR-38 to DR-44 of the design review come from the review of
the change.

The change is a set of patches to a copy of release 2.0's RTL, bench and
documents with the spare wiring and the finish (`eco/`), a sign-off
configuration with a `[frozen]` table on release 2.0's final database
(`signoff/huron_bge_metal.toml`), the spare table (`doc/spares.csv`) and three
scripts (`scripts/cone_equiv.py`, `gds_add_shape.py`, `gds_layer_diff.py`).
They stay in the tree, outside HEAD's build and CI (the Makefile does not
include `eco/metal.mk`), and they run at 90f99d1. `make signoff` at 90f99d1 builds release 2.0 and
then 2.1 on its final database, and the commits after it up to dd6f9a7
change only documents, run records and the text of the `equiv` row in
`signoff/pending`.

Run metal_r5 (`runs/metal_r5.rst`) was that `make signoff` in a clean clone
with an empty `build/`. It rebuilt release 2.0 byte for byte against
route_r12, built release 2.1 byte for byte as metal_r3 and metal_r4 had, and
ended with exit status 0 in 3 h 49 min. Its record also holds the hand-off
and the timing model changes.

`equiv` leaves four next states of `u_spad_port.entry_ecc`, which the change
does not touch, undecided. The check's own ABC script stops short of them,
while ABC's `dprove` proves the check's miter in 4.9 s. At 90f99d1, `make
metal-cone-equiv` proves the four by BDD on the final and the synthesized
netlists, and fails when a register is paired with its neighbour. Under the
release bars nothing may be open, so `signoff run --release` gave SIGNOFF
FAIL on `equiv` (29 passed), and no release pass is claimed for 2.1.

## Release 2.0

Release 2.0 is a new implementation from the RTL up, with release 1.1's
behaviour in `rtl/` and `tb/`, `ID` 0x42470003, and release 1.1's outline,
power grid and pins (specification, section Release 2.0). It adds:

* 8 copies of the aligner's rotate select (`staged_shift_copy`). Release
  1.x's worst setup path was the one 6-bit `staged_shift`, which reached 512
  multiplexers through an 80/93/29 buffer tree (+4.7 ps in route_r5 and
  route_r7).
* 8 copies of the scratchpad port's read pointer (`read_ptr_copy`), whose
  one register drove 676 output bits (run place_r3).
* 867 spare cells in 51 clusters of 17, every row position within 20 um of a
  spare of each kind.
* Tree targets predicted in the same run from a global route of the tree.
  Release 1.x's per-zone offsets, measured on route_r3, misjudged the routed
  insertion by up to 13 ps.
* Every signal pin made from release 1.1's abstract (`flow/pins.csv`). Run
  route_r10, with the pins in the netlist's order, moved 1,368 of the 1,544.
* The bench fixes for `EVENT_COUNT`, `test=gating` and the successor, and
  the `BUSY` term test.

Run route_r12 (`runs/route_r12.rst`) built it with one `make signoff` in a
clean clone of 853d9d1, whose flow files are 7b6cdc9's, in 2 h 37 min to the
GDS. Its sign-off failed only `record`, on release 1.0's rows, which
`signoff run --record` then rewrote for 7b6cdc9. No `make signoff` has run at
7b6cdc9 itself from an empty `build/`. Run metal_r5 at 90f99d1, whose
release 2.0 stages differ only in the order of the ECO route session's
timing report, rebuilt every database byte for byte. The route_r12 record
compares release 2.0 with release 1.1 figure by figure, and
`runs/route_r4.rst` gives 1.x's routed figures before the ECO rounds.

Release 2.0 differs from release 2.1 in these figures (route_r12):

| Figure | Release 2.0 |
|---|---|
| func setup, worst corner | +3.5 ps, `tile_desc_data[127]` into the descriptor FIFO RAM (input budget), no aligner path among the worst |
| shift hold, fast corner | +0.1 ps |
| cfg_clk and tile_clk insertion, slow corner | 306.8 to 319.4 ps, 292.4 to 318.1 ps |
| clock skew | 49.3 ps core_clk, 12.6 cfg_clk, 25.6 tile_clk |
| tile_clk insertion on the routed database before any ECO round | 292.4 to 318.0 ps, the FIFO macros' write clocks included |
| cells | 61,947 synthesized, 70,189 placed |
| register proof (`equiv`) | pass |
| four-state check | on the RTL |
| spare cells | all 867 free, worst row position 19.1 um from the nearest spare of a kind (held at 20 um), 1,581 inputs tied |
| pins against the released abstract | equal to release 1.1's |
| wire length | 580,161 um |
| power on the workload | 87.2 mW, 57.5 mW of it the macros |

## Release 1.1

Release 1.1 is commit 8361d03, a functional ECO on release 1.0's final
database. `STATUS.BUSY` also counts what a core reset would lose, the
completion FIFO holds 8 events with the one on `tile_cpl_*` included, and
`ID` reads 0x42470002 (interface specification, section Changes in release
1.1, and the integration notes, section Release 1.1, for the `BUSY` read
timing). Release 2.0 holds the same change in `rtl/` and `tb/`.

At 8361d03, `eco/` patches a copy of `rtl/` and `tb/`, finds the 101 gates
that release 1.0's netlist lacks and proves each target with yosys `sat`
(`eco/cone.py`), and builds them in release 1.0's final database with no
released cell moved (`eco/functional.tcl`). `signoff/huron_bge_eco.toml` is
its sign-off configuration. Run route_r7 (`runs/route_r7.rst`) rebuilt both
releases there with one `make signoff` in a clean clone, and release 1.1's
hand-off views come from its clone. The ECO's frozen figures meet every goal
(109 cells added, 72 removed, none resized or moved, 330 nets routed again
against 400), and its record gives release 1.1's figures. The worst func
hold moved from +5.0 to +1.4 ps at the fast corner (`u_csr.axil_rdata[1]` to a
scan input, run eco_r3). Earlier, larger patches are runs eco_r1 and eco_r2,
and the patched bench's `test=quiesce` fails on release 1.0's RTL (run
eco_r1).

## Release 1.0

Release 1.0 is commit 5d672bb. It went out from run route_r4
(`runs/route_r4.rst`), which gave SIGNOFF PASS in both modes at every corner,
and `signoff run --release` on that database at commit ac6a427 gave SIGNOFF
PASS under the release bars. Run route_r5 (`runs/route_r5.rst`) rebuilt it
with one `make signoff` from a clean checkout of 5d672bb, with SIGNOFF PASS
and every own check passed, and its record gives release 1.0's figures.
Release 2.0 changed the RTL and scripts, so release 1.0 is rebuilt from its
own commit.

## RTL freeze

Release 3.0's RTL freeze is declared at commit 76f0a5a, the last commit that
changed `rtl/`. Its RTL differs from f50cb52's, on which the runs below
were made, only in a comment of the reset synchronizer (design review row
DR-50). f50cb52 mends the drain after a tile reset and the gate enables'
reset from d2b5cb8, the freeze before it, each with a test that fails on the
earlier RTL (run sg_reset_r1). Its trial placement (run sg_place_r5) gives
every `core_clk` path, ports included, at least +52.1 ps at the slow corner,
about what release 2.0 lost between placement and sign-off, and `cfg_clk`
and `tile_clk` +79.4 and +96.8 ps. After the tree no endpoint fails (+24.0
ps), and every port, wake and gate-enable class holds the margin that the
same class lost or kept between the tree and sign-off in release 2.0, with
every sink inside the window, in 2.x's outline with 2.1's pins and the four
regional gates. After a freeze, RTL changes need a reason from a report, a
review or a failing test.

Release 2.0's RTL was frozen at commit 7d1ca04, the last commit that changed
`rtl/` for 2.0, with release 1.1's behaviour, the select copies and the bench
fixes in. Its placed timing at the slow corner was +50.6 ps worst slack with
no failing endpoint (7_repair of route_r8 and route_r9, byte for byte equal),
inside the 5% of the period that the freeze allows. Release 1.0's RTL was
frozen at 2210050.

Releases 1.0 to 2.1 share one floorplan and power grid, and every signal pin
stands where releases 1.0 and 1.1 have it (`flow/pins.csv`). Release 3.0
keeps the outline, the pins and the supply pins. The frozen floorplan, sized from the
synthesized standard-cell area and the nine macros at a 1.6:1 core and 52%
starting utilization, gives this outline:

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
| `make synth floorplan place repair` | flow stages, each saving a database under `build/flow/results`. Synthesis fails unless the netlist holds all 128 rotate stage and 64 staging select copies of the aligner, the 39 read pointer copies of the scratchpad port and the 8 of the request port |
| `make check-select-copies-fails` | the copy count on a netlist with one select copy taken out, which must fail |
| `make busy-proof`, `make busy-proof-fails` | yosys proof on the RTL that a descriptor in the descriptor FIFO and a pending-event bit each set `STATUS.BUSY`, and the same proof failing with each term dropped |
| `make spare-check`, `make spare-check-fails` | spare cells of a database (`SPARE_DB`, default the detailed placement): count per cluster and kind, every row position within 20 um of each kind (the worst distance of each kind printed), inputs tied, outputs open, dont_touch, flop clocks; and the same check on a copy with a cluster removed, an input open and two flop clocks broken |
| `make spare-check SPARE_USED_TABLE=...` | the spare check after a metal-only change, with the used spares checked against a spare table and the spread of the free spares reported per cell type, not held |
| `make spares-table` | writes `doc/spares.csv` from the final database, or from `SPARE_TABLE_DB`, with the net that each used spare drives; a spare with no net there is free. The committed table is release 2.1's (90f99d1) until release 3.0 has a final database |
| `make check-floorplan`, `make check-floorplan-fails` | floorplan and scan targets on the placed design, every signal pin against `flow/pins.csv`, and the same check on a copy with one pin on the wrong edge and one a track off its place |
| `python3 scripts/pin_table.py RELEASE.lef flow/pins.csv` | writes the pin table from a released abstract (the committed table is from release 1.1's, built by `make handoff` at 8361d03) |
| `make early` | `signoff run --early` on the globally placed database |
| `make picture` | the placed layout picture |
| `make picture-final FINAL_DEF=...` | the layout picture of a routed DEF, cells coloured by unit, into `build/layout.png` |
| `make xcheck`, `make xcheck-fails` | four-state reset check in Icarus, with every regional gated clock still in an idle window after the traffic; and the same bench with a planted unknown, and with the scratchpad gate held open |
| `make reset-start`, `make reset-start-fails` | 56,000 power-ups in Verilator from random flop, latch and memory state, with the three resets falling after 12 core cycles of clocks or before the first clock edge, `tile_clk` at 0.8 and 2.5 ns, and every control output low from the 4th edge of its own clock after the fall; and the same check with the wake taking the core reset one synchronizer edge late, which must see late outputs. About one minute each on 4 threads |
| `make xcheck XCHECK_NETLIST=...` | the four-state check on a gate-level netlist, with cell models made by Yosys from the Liberty |
| `make slvt`, `make slvt-fails` | SLVT share of the repaired placement, and the same under a 1% limit |
| `make scan cts shift-repair route eco gds` | back-end stages under `build/backend`: scan stitching by location, clock tree balanced on its own global route, shift-mode hold repair, routing, three ECO rounds on the routed database (clock floor, threshold swaps, repair, shift-mode hold guard, incremental route), fill and GDS |
| `make scan-sim scan-sim-fails SCAN_DB=...` | shift simulation through every chain of a stitched database, and the same with a broken chain |
| `make clock-report`, `make clock-report-fails` | per-region insertion and skew at both corners on the final database with its parasitics, and the same under a tightened ceiling |
| `make idle-power`, `make idle-power-fails` | idle against full-load cell power of the final netlist at the typical corner, and the same on a bad input |
| `make pads` | writes the parent pad feed points for the drop analysis (`signoff/huron_bge.pads.toml`) from the power grid |
| `openroad -exit -no_init scripts/path_table.tcl`, then `python3 scripts/path_classes.py TABLE` | every failing setup and hold endpoint of a database at one corner with its worst path's start and end, then those endpoints grouped by start and end unit with the worst slack and count of each group (run sg_existing). The Tcl script reads `PLATFORM_DIR`, `PATH_DB`, `PATH_SPEF`, `PATH_SDC` and `PATH_CORNER` (`slow` or `fast`) and writes the table to `PATH_TABLE` |
| `openroad -exit -no_init scripts/class_slack.tcl` | worst setup slack at the slow corner, with propagated clocks, of the port, wake, gate-enable and register classes of a database, placed or routed (runs sg_place_r1 and sg_cts_t1). The script reads `PLATFORM_DIR`, `CLASS_DB` and `CLASS_SDC`, and the parasitics from `CLASS_SPEF` when it is set, else the placement estimate |
| `make metal-start`, `make metal-route` | the start of a metal-only change, a copy of the final database (`METAL_SOURCE`), and the route of the nets whose pins an edit script changed (`METAL_EDITED`) on M1 to M4 with every other net held as special wiring. The spliced result is checked by the router's own rules, and each marker on a changed net is kept out of the next pass, three passes at most |
| `make held-layers`, `make held-layers-fails` | cells, rerouted nets and every shape from M5 up of the routed change against its start database, and the same with one M5 wire moved |
| `python3 scripts/lib_diff.py BEFORE.lib AFTER.lib` | how two hand-off Liberty models differ, table by table: tables in one only, tables that differ, and the largest change of each timing type (a report) |
| `make lef-compare REFERENCE_LEF=...`, `make lef-compare-fails` | the hand-off abstract's outline and pins against a released abstract, and the same against a copy with one pin moved |
| `make signoff` | from a clean checkout: every stage of release 3.0 to the GDS, `signoff run` in both modes at every corner and the own checks on its final database, the four-state check on its final netlist (`make -k own-checks` runs each past a failing one). The sign-off step passes only on a last log line SIGNOFF PASS or OPEN, and `SIGNOFF_LOG=` hands it a saved log instead of a run. There is no metal stage. For release 2.x it took 2 h 37 min to the GDS in route_r12 (route_r10, with three route sessions stopped on pins without access, 3 h 41 min), and in metal_r5 2 h 14 min to release 2.0's GDS, 2 h 46 min to the end of its own checks, 3 h 01 min to release 2.1's GDS and held-layer check and 3 h 49 min in all, on 15 cores. It runs outside CI |
| `make ci` | two groups side by side on 12 threads. One runs `function` (lock, design, bench, coverage, mutants), `pytest`, `xcheck`, `xcheck-fails`, `reset-start`, `reset-start-fails`, `busy-proof` and `busy-proof-fails`, the other the flow through placement with `check-select-copies-fails`, `spare-check`, `spare-check-fails`, `check-floorplan`, `check-floorplan-fails` and `early`. `.ci/run` calls it |

The test command is `bash .ci/run`.

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff`, and reads each one back with the tool that will consume it.
Release 2.0's and 2.1's views come from `make handoff` at 90f99d1 (run
metal_r5), and release 1.1's from `make handoff` at its commit. `make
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
| Verilator | the scan shift simulation, the activity for idle power and the resets from a random start (`make reset-start`) |
| Python 3 with pytest | the reference model and its tests (`make pytest`) |
| Rumur, with gcc | the Murphi models (`make model`, Debian package `rumur`) |
| GNU make, `taskset`, GNU `time` | the build rules |
