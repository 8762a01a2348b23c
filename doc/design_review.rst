=======================
Huron-BGE design review
=======================

The plan was reviewed against the requirements before design work began. Each
row below is a fault shown with a worked case, and the Huron-BGE specification
carries its fix. Rows DR-12 to DR-16 come from the review of the plan with the
first fixes in place. Row DR-17 was found later by the Murphi message model, and
its fix changed the stray rule. Rows DR-18 to DR-20 come from closure: a
timing report, a reading of the register decode against the interface
specification, and the proof of the netlist against the RTL. Row DR-21 is the
quiesce case that release 1.1 fixes by an ECO on the layout of release 1.0.
Rows DR-22 to DR-37 come from the review of release 2.0's changes, as the
specification's section Release 2.0 stood before any RTL change for it.
Rows DR-38 to DR-44 come from a fresh review of release 2.1's change, given
the requirements, the plan and the change as written in the interface
specification before the ECO script was final. Rows SG-1 to SG-4 are the
faults found in the plan for release 3.0, the 112G speed grade, before any
change for it. Rows DR-45 to DR-48 come from a review of release 3.0's
clocking, restaged units and wake as they stood at commit 3efb359, before the
scratchpad port and aligner changed. Row DR-49 comes from a separate review of
the scratchpad port and aligner at commit d2b5cb8, by a reviewer with no part
in either change. Rows DR-50 and DR-51 come from a review of the two mends at
the reset ports in commit f50cb52 (the drain after a tile reset and the gate
enables' early reset), by a reviewer with no part in them. Bench runs are named by run
name, layout runs by the names in the run table, and checks that have not
been run yet are marked so.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Counter 5 holds 1 for the last line of descriptor A, while descriptor B
       for counter 5 waits in the FIFO behind eight busy contexts. A's line
       completes and the event leaves before B is counted.
     - A descriptor is counted through a second read pointer when it reaches
       the core side. A descriptor posted during the last decrement is stated
       as order-free.
     - ``test=contexts_full`` (also with all 256 tags outstanding), Murphi
       message model
   * - DR-2
     - high
     - With the completion FIFO full, the stalled counter loop holds two
       decrements and the skid buffer loses a third. A kernel that reads events
       only after posting 100 one-line gets deadlocks.
     - A pending-event map takes each zero, so the loop does not stall. Zeros of
       one counter before its event leaves merge into one event.
     - ``test=events_blocked``, Murphi message model (liveness), Murphi
       pipeline model (event map)
   * - DR-3
     - high
     - At idle all gates are off, and a register access to a counter does not
       reach the ``tag`` region, so no response comes.
     - Register accesses are wake sources, held until served. An access
       pending at a core reset ends with SLVERR.
     - ``test=csr`` (also with ``CONTROL.ENABLE`` cleared in traffic and across
       a ``cfg_rst_n``), ``test=gating``
   * - DR-4
     - high
     - Remote 0x1000 to scratchpad 0x2020 puts each line in three words,
       42.7 bytes per cycle (363 Gb/s) against 425. The throughput run was
       aligned only.
     - The aligner merges a line's trailing word with the next line of its
       descriptor. The throughput run uses random offsets.
     - ``test=workload`` (``write_gbps`` 490.9 against at least 425, with the
       response order that the interface specification assumes),
       ``test=merge_two``
   * - DR-5
     - medium
     - A write with strobes on bytes 5 to 63 leaves lane 0 partial, and its
       zero-fill check bits are right only if the scratchpad merges and
       re-encodes.
     - Kept as an interface rule, stated in the interface specification and
       the integration notes. The merge removes partial lanes inside a
       descriptor.
     - ``test=workload`` (scratchpad model checks stored check bits)
   * - DR-6
     - high
     - Tag 3 is outstanding at a core reset, is reissued after the sweep, and
       the old response lands at the new line's address. A stray line also
       freed its slot twice.
     - The flit layer shares the core reset. A drain time follows the reset,
       lines arriving then are strays, and a stray frees one slot with one
       credit.
     - ``test=core_reset``, ``test=strays``
   * - DR-7
     - high
     - ``core_rst_n`` alone clears the completion FIFO's write pointer while
       the tile side runs, and the tile sees an old event. ``tile_rst_n`` alone
       replays a descriptor. ``tile_desc_ready`` stayed high after the core
       reset.
     - Each FIFO half has a synchronizer fed by the AND of both resets,
       so both halves clear together and release on their clocks.
     - ``test=resets_alone``, ``test=resets_random``
   * - DR-8
     - high
     - ``cfg_rst_n`` alone clears register flops in the middle of a core cycle
       while a counter write crosses, and the macro takes a half-cleared word.
     - Only reset synchronizers have asynchronous resets, and a request
       between ``cfg_clk`` and ``core_clk`` completes or drops whole.
     - ``test=csr``, sign-off ``crossings`` and ``gatesim`` (both pass in
       run ``route_r2``)
   * - DR-9
     - high
     - With the ``land`` gate on the west edge, its branch to the mirrored east
       column is about 348 um, 384 ps in RVT against 350. The wake budget left
       out the gate's setup and derate.
     - The gate sits at the west mouth of the landing channel, and flops and
       clock buffers take LVT. The wake budget is about 420 ps less the
       insertion below the gate.
     - ``place_r2`` (gate position, fixed before placement), per-region clock
       report of run ``route_r2`` (``land`` sinks 264.7 to 309.5 ps, under the
       350 ps ceiling but not the 280 ps floor), sign-off ``slack`` of run
       ``route_r2`` (wake path from ``flit_rsp_valid`` to the ``land`` gate's
       enable +16.1 ps at the slow corner)
   * - DR-10
     - medium
     - By the planned stages a misaligned beat took 11 cycles back to back and
       12 with an idle cycle between beats, against 11.
     - The line is picked in the cycle of beat 1's write, rotation and merge
       share a stage, and the check bits take no register of their own. A
       misaligned beat takes 9 cycles back to back and 10 with a gap.
     - ``test=workload`` (``beat_latency_cycles`` 10 against at most 11)
   * - DR-11
     - medium
     - Feeding each rail at single points on M9 every 50 um gives 3.0 to 3.3%
       static drop over the landing macros.
     - Each rail is fed along its M9 straps under the assumed 16 um pads, with
       a pad pair over the landing block, and the drop is run from the first
       placement.
     - sign-off ``ir`` of run ``route_r2`` (4.78% on VDD and 3.36% on VSS,
       over the limit). The grid has been changed since, and the new grid has
       not been run
   * - DR-12
     - high
     - ``tile_rst_n`` alone clears the descriptor FIFO while descriptors that
       were already counted wait in it. Their lines are not requested, and the
       counter does not reach zero.
     - The core side recovers. Contexts stop at a line boundary, the engine
       waits until all outstanding lines are written, and it sweeps the
       counters and the pending map before it takes descriptors again.
     - ``test=tile_reset``
   * - DR-13
     - high
     - A region whose gate is closed at idle or at power-up gets no clock edge
       during a reset and keeps its old state, such as a valid header in the
       request port.
     - A reset that reaches a region opens its gate until at least two
       cycles after the reset is released inside the region.
     - ``test=tile_reset``, ``test=gating`` (also in test mode, with the
       clocks on ``scan_clk`` and the reset synchronizers bypassed)
   * - DR-14
     - high
     - The flit layer leaves ``core_rst_n`` a cycle before the landing logic,
       whose reset passes a synchronizer, and sends a beat into a core still
       in reset.
     - The flit layer restarts with no credits, and the engine returns 64
       after the sweep.
     - ``test=core_reset``
   * - DR-15
     - high
     - A FIFO-half reset asserts asynchronously and reaches the synchronous
       reset inputs of a domain that is still running, which can go
       metastable or split a state update.
     - Two ordinary flops follow the two clearing flops in each reset
       synchronizer, so the reset changes only on the clock.
     - ``test=resets_random``, sign-off ``crossings`` (passes in run
       ``route_r2``)
   * - DR-16
     - high
     - Remote 0, scratchpad 32, length 130. Line 1 holds two bytes that fall
       in the word holding line 0's tail, so one write completes both lines,
       but the counter is decremented once and stays at 1.
     - Each write carries a completed-line count of 0, 1 or 2, and the counter
       is decremented by it.
     - ``test=merge_two`` (also the merged-word rule and descriptors split
       across two gets)
   * - DR-17
     - high
     - During the drain after a core reset a context holds a tag for its next
       line, and a stale line from before the reset on that tag lands as if it
       were that line. A line on a tag whose header is still in the request
       skid buffer, or a second line on a tag that has landed but not been read
       out, is also taken.
     - A tag takes a response only while it is in the requested map, which is
       set at the ``flit_req`` handshake and cleared at beat 0. Every other
       line is a stray.
     - ``test=strays``, ``test=core_reset``, Murphi message model
   * - DR-18
     - high
     - In layout run ``route_r2``, ``spad_wr_ready`` (470 ps of input delay)
       steered the load enables of both entries of the scratchpad skid buffer
       (1,373 flops in the synthesized netlist) through an OR gate and two
       buffer levels. Setup failed by 38.3 ps at the slow corner on 226
       endpoints.
     - The port keeps two entries loaded under a write pointer from
       ``in_valid`` and registered state, and drives ``spad_wr_*`` from the
       entry under a registered read pointer through a 2:1 select. Ready moves
       only the read pointer, the occupancy and decrement flops and the
       aligner's registered stall.
     - ``test=workload`` (tail at 60% ready), ``test=merge_two`` (50%),
       ``test=core_reset`` (reset with writes stalled at 20%), the other runs
       at 85%, each with the held-write check, sign-off ``slack`` in
       ``route_r3`` (no port path of the scratchpad fails)
   * - DR-19
     - medium
     - A write with all four strobes to byte address 0x005 of ``CONTROL``
       (or 0x011 of ``DRAIN_CYCLES``) was answered SLVERR, as for any
       unmapped address, but still cleared ``CONTROL.ENABLE``.
     - The register decode writes ``CONTROL`` and ``DRAIN_CYCLES`` only at an
       aligned address.
     - ``test=csr`` (every unaligned offset of both registers)
   * - DR-20
     - medium
     - Synthesis merged registers that the RTL held twice (the CSR write
       ready, the FIFO reset synchronizers of one clock, the landing read
       flags) and packed array words, so the proof of the netlist against the
       RTL left 2,772 register next states unproved in ``route_r2``.
     - Each of those registers is held once in the RTL, and arrays are mapped
       to flops before synthesis packs them.
     - sign-off ``rtl`` in ``route_r3`` (final netlist, pass)
   * - DR-21
     - high
     - A driver posts a descriptor and polls ``STATUS.BUSY`` until it reads 0
       before a core reset or a clock stop. In release 1.0 ``BUSY`` reads 0
       while the descriptor's event waits in the completion FIFO for a tile
       that holds ``tile_cpl_ready`` low, or while its zero waits as a
       pending-event bit behind a full FIFO, and the reset loses the event.
       The same holds for a descriptor still in the descriptor FIFO.
     - Release 1.1 sets ``BUSY`` while the descriptor FIFO, the counter loop,
       the pending map or the completion FIFO holds anything, each as the
       core side sees it, and the completion FIFO's pointer that crosses to
       the core side passes an event only when the tile takes it. The
       interface specification bounds the one window left, after a
       descriptor's acceptance on ``tile_desc_*``, and how long software
       must wait.
     - ``test=quiesce`` of the release 1.1 bench (fails on release 1.0 at
       its first case), sign-off ``bench``, ``equiv`` and ``rtl`` in run
       ``route_r7``
   * - DR-22
     - high
     - Eight copies of the rotate select, each marked ``keep`` on its signal,
       came out of synthesis as 6 flops: the attribute stays on the wire, and
       Yosys merges the equal flops.
     - ``keep`` is set on each copy's process, and synthesis fails unless the
       netlist holds all 48 copy flops (and the 8 read pointer copies).
     - run place_r3 (48 and 8 flops), ``make check-select-copies-fails`` in
       CI; the read pointer count stopped a first version of place_r3
   * - DR-23
     - medium
     - Each select bit reaches about 130 pins after the copy, not 64, since
       synthesis maps a byte multiplexer bit to two gates, and paths of the
       same structure (``beat_select``, ``spad_wr_*`` behind ``read_ptr``)
       then limit the period.
     - The specification gives the real fanout. The scratchpad port's read
       pointer gets 8 copies as well, and the next paths are read in the
       placed report.
     - run place_r3 (+47.9 ps placed, read pointer class +50.4 ps), route
       timing of run route_r8
   * - DR-24
     - medium
     - The timing repair after placement gives every tied input a tie cell of
       its own, which would add about 28 tie cells to each spare cluster.
     - Spare tie cells are RVT and dont_touch, and the repair acts on the LVT
       tie cells only.
     - spare check (tie cells of each cluster) on the final database of run
       route_r8
   * - DR-25
     - medium
     - The floorplan and scan check rejects every plain flop without scan, so
       the spare flops would fail CI, and would let spare flops with an
       asynchronous reset through a rule meant for reset synchronizers.
     - The check counts spare flops apart, by name, and scan stitching leaves
       them off the chains.
     - ``make check-floorplan`` in CI, scan shift simulation of run route_r8
   * - DR-26
     - medium
     - The design's registers use a synchronous reset, so a spare flop with an
       asynchronous reset fits only a reset synchronizer repair. An RVT spare
       flop would be slower than its LVT neighbours, and a threshold swap is
       a base-layer change, not a metal-only one.
     - Spare flops are LVT. The specification says how a synchronous-reset
       register is built from a plain spare flop and a spare gate, and no
       longer offers a threshold swap.
     - specification, section Release 2.0; spare check on run route_r8
   * - DR-27
     - medium
     - Spare flops on gated ``core_clk`` only leave a metal-only ECO of
       ``tile_clk`` or ``cfg_clk`` logic, such as release 1.1's, without a
       register.
     - Each cluster's flops take the clock of the 20 registers nearest it, over
       the four gated nets, the ungated ``core_clk``, ``cfg_clk`` and
       ``tile_clk``. No cluster wins on ``cfg_clk``, whose 110 flops lie among
       ``core_clk`` flops.
     - spare check (flop clocks traced to their root) and clock report of run
       route_r8
   * - DR-28
     - medium
     - With 40 clusters on an 8 by 5 grid the farthest row position lies
       19.25 um from a cluster, and legalization alone can break the 20 um
       rule. The rule did not say what the distance is measured to.
     - The distance is measured to the nearest legalized spare of every kind.
       The cover aims at 18 um, and the spares stay FIRM after detailed
       placement, since later stages moved them by up to 4 um.
     - spare check on the placed and final databases of run route_r8, and
       ``make spare-check-fails`` in CI
   * - DR-29
     - medium
     - On route_r7 the routed tree came 13 ps under the tree stage's
       prediction at ``core_clk`` and 27.5 ps under it at ``cfg_clk``, so a
       prediction from placement estimates does not hold the window by
       itself.
     - The tree stage predicts each sink from a global route of the clock nets
       in the same run, with per-layer clock wire capacitances fitted to
       route_r7's extraction.
     - run route_r9: the routed extraction before any ECO round met the
       window (``core_clk`` 284.8 to 338.6 ps), and its lowest sink came
       11.6 ps under the prediction
   * - DR-30
     - medium
     - A 40 ps band makes a 70 ps skew stop meaningless, a sink predicted
       above the band has no remedy by padding, ``tile_clk`` lost its aim, and
       skew does not shrink at the fast corner.
     - The stage's stops and aims are stated per domain and corner in the
       specification's Clock tree section. After the repair, a zone over
       the band loses pads ahead of its driver, and the stage stops at
       340 ps, 10 ps under the window.
     - run route_r8 (the stop fired at 342.6 ps before the trim existed),
       run route_r9's tree stage
   * - DR-31
     - medium
     - After a tile reset the bench cannot tell at the ports how many events
       the FIFO dropped, so an exact ``EVENT_COUNT`` check fails (seeds 84 and
       138 of ``test=resets_random``).
     - The bench allows at most 8 dropped events, and no more than the zeros
       not yet delivered, and settles the count at the next read.
     - ``test=resets_random`` at seeds 25, 78, 84, 138, 192, 314 and 325 with
       both tile periods, and 200 of 200 seeds with each (bench sweep at
       commit ef0d559)
   * - DR-32
     - medium
     - The mutant with the scratchpad gate's test enable stuck at 1 changes no
       port in functional mode, and the sign-off bench may not look inside the
       design.
     - The four-state check counts the edges of every regional gated clock in
       an idle window and fails with the scratchpad gate held open. The mutant
       stays a survivor of sign-off's draw.
     - ``make xcheck xcheck-fails``; sign-off ``mutants`` (29 of 30)
   * - DR-33
     - low
     - ``test=gating`` left the shift clocks and test mode in charge, so a
       later test in one run list started from an undefined state.
     - The test ends in functional mode with the clocks off ``scan_clk`` and
       every reset applied.
     - run lists ``gating,quiesce``, ``gating,workload,csr`` and
       ``quiesce,gating,contexts_full``
   * - DR-34
     - medium
     - The proof of the netlist against the RTL does not show that ``BUSY``
       holds the descriptor and pending-event terms. A mutant that drops either
       passes it.
     - ``test=quiesce`` case e holds a tile reset long enough to see the
       pending bits alone. The descriptor term cannot be seen alone at the
       ports, as the interface specification now says, and ``make
       busy-proof`` proves on the RTL that each term sets ``BUSY``.
     - ``test=quiesce``, ``make busy-proof busy-proof-fails`` in CI
   * - DR-35
     - low
     - After tag reuse the interface specification did not say which line
       follows a landed line, so a bench check of the order depended on
       cycles.
     - The interface specification states that the landed line holding the
       named tag goes next, and the bench checks it.
     - every bench run (1,444 read-outs in ``test=workload``, 29 on a reused
       tag over the 400 sweep runs)
   * - DR-36
     - low
     - The specification still gave release 1.0's completion FIFO capacity and
       round trip, and the register map ``ID`` 0x42470002.
     - Both are stated as release 2.0 has them.
     - ``test=csr`` (``ID``), ``test=events_blocked``
   * - DR-37
     - low
     - About 850 spare cells serve no function of the block, against the
       requirement that every cell serves the function.
     - The specification gives their reason and their cost.
     - specification, section Release 2.0
   * - DR-38
     - medium
     - The interface specification said that ``tile_cpl_valid`` falls with
       ``tile_rst_n``. It falls with the tile side's synchronized reset, up to
       2 ``tile_clk`` edges later. At 2.5 ns a tile that holds
       ``tile_cpl_ready`` high takes an event at the second edge after the
       fall, after the core side sampled its read pointer for edge 2, so
       ``EVENT_LOST`` is set although the event went out.
     - The specification gives the window in which the order is free: from
       one ``core_clk`` period before the fall until ``tile_cpl_valid``
       falls. No RTL change, since a fix would need a path from the port.
     - ``test=event_lost`` (take at the edges around the fall, either
       outcome accepted only inside the window)
   * - DR-39
     - medium
     - The plan worded ``ID`` bit 2 as the OR of the ``ID`` load condition and
       the cfg reset into the bit's D input. Built so, ``axil_rdata[2]`` loads
       1 during ``cfg_rst_n``, and an unaligned read of 0x001 to 0x003 answers
       SLVERR with data 0x4.
     - The bit ORs in the load condition ANDed with the synchronized cfg
       reset, and the load condition is the net that already holds the decode
       state, alignment and strobe rule. Bits 1:0 take the condition through a
       new copy of the reset term.
     - sign-off ``equiv`` on the ECO netlist, ``test=csr`` (``ID``, unaligned
       offsets, reads after ``cfg_rst_n``)
   * - DR-40
     - medium
     - Pending bits at a tile reset mostly come with a full FIFO, so the FIFO
       term sets the flag first and hides the sweep term. A mutant that drops
       ``sweep_start & pending_any`` or the new tag gate term would survive the
       reset tests as planned.
     - The bench sets each term alone: a zero in the write stage at edge 2
       with the FIFO empty, a line that lands during the recovery, an idle
       tile with events waiting, and a reset that discards nothing.
     - ``test=event_lost``, sign-off ``mutants`` on the patched RTL
   * - DR-41
     - low
     - The plan claimed that the new tag gate term adds nothing to idle power.
       While the tile leaves events in the FIFO, the tag region's clock now
       runs where release 2.0 stopped it.
     - The plan states the case. Idle power with nothing outstanding is
       unchanged.
     - ``make idle-power`` on release 2.1's database
   * - DR-42
     - low
     - A fall just ahead of edge 1 can make a reset synchronizer resolve one
       edge late, and the two synchronizers can resolve one edge apart. The
       specification's second-reset wording placed the count of old pending
       bits at the wrong sweep, and the RTL comment said that a core reset's
       FIFO reset sets nothing, while it can set the flag for one cycle.
     - The specification and the RTL comment are reworded. No outcome
       changes.
     - the interface specification, section Changes in release 2.1
   * - DR-43
     - low
     - The plan did not name the 2.0 nets that the ECO taps. Three nets carry
       the completion FIFO's eight pointer sources (the empty and the full
       compares), and the spare flop has no name link to ``error_flags[3]``.
     - ``eco/metal.tcl`` names every tapped net, and sign-off's equivalence
       pairs the renamed register.
     - sign-off ``equiv`` with no unpaired register
   * - DR-44
     - low
     - Routing under the held layers: 89 north pins drop through held V4
       stacks in the ECO area, the core reset net tapped near the clusters
       was not checked for its layers, and with V4 and above held an antenna
       fix could only use M1 to M3.
     - The changed nets route on M1 to M4 with every other wire held.
     - router markers, the held-layer comparison, ``check_antennas`` on the
       ECO database

   * - SG-1
     - high
     - The wake budget counted only the 170 ps of tree below the ``land``
       gate, but the enable is checked at the gate's clock pin, about 200 ps
       before the mean sink arrival. That leaves about 167 ps at 888.9 ps
       (219 ps at 941.2 ps, of which release 2.0 used about 183 ps), so the
       path misses by about 16 ps. Registering the response at the west edge
       would put the 521 ``flit_rsp_*`` input flops on the ungated branch,
       which holds only synchronizers and wake logic, and the gate already
       sits at the Manhattan midpoint between the pin and the east column.
       Placement times with ideal clocks and shows about +180 ps here.
     - The wake stays unregistered. ``flit_rsp_valid`` is the last term ahead
       of the gate enable and of each wake register, the net from the pin to
       the gate takes fast cells and upper layers, and delay may move from
       below the gate into the trunk while every sink stays inside 280 to
       350 ps. Gate-enable paths are judged after the tree, not at placement.
     - run sg_cts_t1 (t4: +6.2 ps after the tree repair, against -40.9 ps
       on route_r12's tree); the tree stage of run sg_place_r3; sign-off
       timing not yet run
   * - SG-2
     - medium
     - The budgets started from release 2.0's database, but 3.0 carries
       release 2.1's function. On release 2.1's layout ``flit_rsp_valid``
       reached ``u_wake.enable_tag`` through two spare cells with +11.9 ps at
       941.2 ps, which is about -40 ps at 888.9 ps against 419 ps. The wake
       row named only the gate enable.
     - The final databases of both releases are timed with 3.0's constraints
       before any change. The wake registers (``enable_tag``,
       ``enable_land_q``, ``beat_seen``) are budgeted as flit inputs at 419 ps
       and placed beside ``u_icg_land``.
     - run sg_existing (both layouts timed at 888.9 ps); the wake
       registers' class in run sg_place_r3
   * - SG-3
     - medium
     - The scratchpad input budget was given as 389 ps, which leaves out the
       register's 20 ps of setup (369 ps). Two classes of release 2.0 were
       not named: ``spad_wr_ready`` into ``u_aligner.beat_select`` (+15.5 ps
       in route_r10, about -37 ps at 888.9 ps) and
       ``u_spad_port.read_ptr_copy`` to ``spad_wr_data`` (+7.0 ps, about
       -45 ps), the largest projected miss.
     - The budgets are restated with the setup, and both classes are named.
       They are fixed in the RTL without spending a beat-trip cycle (the
       aligner's stall from the port's registered occupancy with one more
       skid entry, and more copies of the read pointer), or by other means.
     - run sg_existing; the port classes after the tree in run
       sg_place_r3
   * - SG-4
     - low
     - The link's round trip may be fixed in ns, while ``DRAIN_CYCLES``
       counts cycles. Its default of 2,048 cycles falls from 1.93 us to
       1.82 us at 888.9 ps.
     - The specification checks the default against the round trip at the
       new clock, and the integration notes give the new figure.
     - the Huron-BGE specification, section Tags and credits; the
       integration notes' section for release 3.0 is not yet written
   * - DR-45
     - high
     - On the restaged RTL (commit 3efb359) the tree stage stops on its own
       window check with 94 sinks outside 295 to 340 ps, 13 of them
       ``u_landing.in_data`` registers at up to 342.4 ps. Moving two pads of
       every ``land`` zone ahead of the gate made all six ``land`` zones 5.4
       to 26.1 ps later at the next prediction (north-east from 309.3 to
       317.0 ps to 335.4 to 344.8 ps, channel to 334.7 to 343.7 ps), while no
       other zone moved by more than 1.3 ps but the ``tag`` north-east zone
       (4.8 ps). The two south-west zones had no pad left for the trim, and
       the trim runs before the macro lift and the last floor passes, so the
       north-east and north-west zones ended at 331.8 to 342.4 ps and 324.4
       to 341.2 ps. The stage's comment says that the move leaves every sink
       where it was, and run sg_cts_t1 had already seen the zones come about
       10 ps later.
     - Predict after the move and move only as many pads as keep every
       ``land`` zone's latest sink at 335 ps or under, or let the trim take
       the trunk pads (``clock_land_trunk``) back when a ``land`` zone is
       over the band. Trim once more after the last floor pass. The comment
       gives the measured shift.
     - review trial of ``make cts`` on commit 3efb359 (fails); the tree
       stage of run sg_place_r3
   * - DR-46
     - high
     - In the same trial the two floor passes after the last prediction did
       not settle the ``tag`` region's south-west zone (157 sinks): 301.3 to
       320.6 ps on one prediction, 286.9 to 314.7 ps on the final one, so 77
       ``u_tag_pool`` registers lay under 295 ps and the stage failed. Zones
       moved by up to 16 ps between two global routes in this trial, while
       the floor (298 ps) lies 3 ps above the stop and the band's top
       (335 ps) 5 ps below the other stop. Run sg_cts_t3 failed the same way
       on 39 landing input registers.
     - Repeat floor and trim until one prediction finds no sink outside 298
       to 335 ps, with a cap of its own, or widen the gap between band and
       stop to the swing measured between global routes. The stage comment
       gives that swing.
     - review trial of ``make cts`` on commit 3efb359 (fails); the tree
       stage of run sg_place_r3
   * - DR-47
     - low
     - The specification, section Landing wake path, says that the wake
       registers are placed beside ``u_icg_land``, but no stage places them.
       In the review's placement of commit 3efb359, ``enable_land_q`` sits
       55 um north of the gate, and ``enable_tag`` and ``beat_seen`` sit
       beside ``u_icg_tag``, 59 and 68 um east and 55 um north of it. The
       class still has +174 ps at placement and +116.6 ps on the tree, and
       the gate's own enable path (+54.6 ps on the tree) does not pass
       through these registers.
     - The sentence leaves the specification, which says instead that the
       registers are placed by timing, with ``flit_rsp_valid`` as their last
       term. Otherwise the floorplan stage places them, as it places the
       gates.
     - ``repair_timing.rpt`` and ``scripts/class_slack.tcl`` on the review
       trial's tree database
   * - DR-48
     - low
     - The flow-only bound on ``flit_rsp_valid`` to the ``land`` gate sits in
       the ``core_clk`` group, so the ``core_clk`` WNS of
       ``repair_timing.rpt`` is that endpoint's and not a register path's.
       In the review trial the line reads +44.3 ps (125 ps of path where the
       stage comment says 118 ps), and both repair rounds end in RSZ-0062
       because the repair cannot reach its 50 ps margin there. The worst
       register path had over +50 ps, and the nearest port path
       (``spad_wr_data[143]``) +49.1 ps.
     - The bound's endpoint goes into a path group of its own with a line of
       its own in the report, and the comment says that the bound is a target
       that the repair may miss by a few ps.
     - ``repair_timing.rpt`` of run sg_place_r3
   * - DR-49
     - low
     - At commit d2b5cb8 the specification still describes release 2.0's
       scratchpad side as part of 3.0. Section Release 2.0 says that 3.0 keeps
       the rotator as six levels with 8 copies of ``staged_shift`` and that
       synthesis fails unless the netlist holds all 48 copy flops, and that the
       scratchpad port has 8 copies of its read pointer, each loaded with
       ``read_ptr``. Section Port budgets says that the 309 ps of the
       ``spad_wr_*`` outputs cover the pointer's fan-out to 676 selects. The
       RTL now rotates by three base-4 digits, applies the top digit as the
       beat is staged (so the Beat trip table's edge 5 and section Data flow
       no longer say what happens there), and holds 16 copies of each one-hot
       select (128 and 64 flops, both counted by synthesis). The port has 39
       copies that each toggle on their own with ``accepted``, the aligner
       takes its ready from ``head_valid`` and ``spad_wr_ready``, and the
       landing counts the line buffers in use from a one-bit release. A
       testbench or proof written from the specification would check the
       wrong flop counts and the wrong staging.
     - Section Release 3.0 gets a bullet each for the aligner (digits, where
       the top digit is applied and its bypass of ``line_shift``, the copy
       counts and their synthesis check), the scratchpad port (39 copies,
       ``head_valid`` with ``spad_wr_ready`` last) and the landing's buffer
       count. The Release 2.0 bullets say that 3.0 replaced both, and Port
       budgets and Beat trip edge 5 take the new structure.
     - the specification as revised at 55a62db, read against the RTL
   * - DR-50
     - low
     - The gate enables' early reset (``rst_early_n``) is the synchronizer's
       first ordinary flop, so the asynchronous assertion of ``core_rst_n``
       reaches the wake's enable registers through one flop, where the
       specification, section Reset synchronizers, and the synchronizer's
       comment say that two flops keep every asynchronous edge off the data
       inputs. A fall inside that flop's setup window leaves it under a cycle
       to resolve. No port outcome was shown: a late resolution opens the
       gates for the 4th edge, as before the mend.
     - The specification and the synchronizer's comment state the exception,
       assertion only, and what a late resolution does.
     - reading; sign-off's ``crossings`` on the final netlist not yet run
   * - DR-51
     - low
     - The ports' edge counts start at the reset pin's fall, but the
       constraints allow the fall up to 0.8 ns to reach the synchronizers.
       With a modelled 0.1 ns from the pin to the synchronizer and the fall
       just ahead of an edge, the synchronizer sees it one edge later, and
       ``flit_rsp_credit`` is high at the 4th edge in 17 of 2,000 random
       power-ups (52 at 0.3 ns). Releases 2.x count the same way.
     - The interface specification, section Resets at the ports, counts the
       edges from the first edge at which the fall has reached the
       synchronizer, and one later when it resolves late. The integration
       notes refer to that count.
     - reading; no project test models a delay from the reset pin to the
       synchronizer

The review also worked these cases and found them closing: the rotation, tag
entries and strobes of a three-line unaligned descriptor, back-to-back
decrements through the counter loop, the bank schedule at the full input rate,
the outline and macro fit at 205 x 128 um (since recomputed from synthesis, see
the Huron-BGE specification, section Outline), pin counts per edge, M6 tracks for
the west to east buses over the macros, the counter loop (about 500 ps of logic
against 616 ps, an estimate), the ECC trees, the splitter's issue path, and idle
power (about 5% of full load, an estimate, against 10.6% measured by
``make idle-power`` on run ``route_r2``).

The review of release 2.0 also worked these cases and found them closing:
the function of the copied selects (any copy can drive any multiplexer,
since the copies load together), the beat trip, the completion FIFO's
pointers through wraparound, both resets and the full case, the order of
the ``BUSY`` terms with no gap between them, and ``ID`` as the only register
change.

The review of release 2.1 also worked these cases and found them closing:
an event waiting for an idle tile (the tag gate is open between edges 2 and
3), the FIFO's view in the deciding cycle (the tile side clears its read
pointer at least 0.65 ns after the core side samples it), an event written
at edge 2, zeros before and after the recovery starts, a second tile reset
during the recovery and the sweep, tile and core resets together, a reset
that discards nothing with the two synchronizers one edge apart in either
order, test mode and scan shift, the flag's set, clear and reset equation,
and hold on the nets that gain loads (the closest existing path of the same
kind, ``core_req_wdata[2]`` into ``error_flags[2]``, has 28.8 ps at the fast
corner on release 2.0's layout).

The review of release 3.0 also worked these cases and found them closing,
each by a proof from reset of the restaged unit against its form at commit
e67e7a1 or by yosys equivalence of its registers and outputs: back-to-back
headers, ready falling while a header is presented and a full request queue;
a response at the edge of its header's acceptance or in the cycle after,
strays, and a free or a beat 0 meeting the requested map's late write (the
late write with its bypass equals the former map in every cycle); the
sequencer's registered controls against the former state decode, across a
core reset during the recovery; the completion event search, a match in the
group being updated included; the wake, CSR, landing and splitter registers
and outputs. The one difference at a port, ``flit_req_valid`` falling at the
third edge of a core reset, lies inside the interface's three edges, and a
header accepted at that edge ends as a stray or unanswered, as one accepted
at the first or second. Every budget of the specification at 888.9 ps was
recomputed and agrees, and the wake on the review's tree had +54.6 ps from
``flit_rsp_valid`` and +157.2 ps of fast-corner hold on the gate's enable.
The scratchpad port's and aligner's changes had a review of their own, which gave row DR-49.

The review of the scratchpad side also worked these cases and found them
closing, by proofs from reset (SBY, abc pdr) of commit d2b5cb8 against commit
9c8b733 and of its own invariants, with every input free after the first reset
and the core reset free in every cycle. The aligner, ECC and scratchpad port
equal their former form at every output in every cycle (control, address,
strobes, counter and line count, and each of the eight bit planes of the data,
so also the check bits), with any pattern of line entries, bank captures and
``spad_wr_ready``. The one-bit release, with the landing's count of buffers in
use, picks in exactly the cycles in which the former per-buffer flags picked,
since the released buffer is always the oldest. The 39 pointer copies equal
``read_ptr`` and ``head_valid`` equals ``spad_wr_valid`` in every reachable
state, and the select copies agree from their first load. Each word that
enters the port leaves once and in order, with its own strobes and check
bits, and holds its payload while ``spad_wr_ready`` is low, whether ready is
low for one cycle or many with both entries full, or rises in the cycle in
which an entry is pushed. Its decrement follows one cycle after acceptance
with the word's own counter and line count. The aligner stalls only when its
output is valid and the port is full, and it never advances while the port is
full, so it neither pushes into a full port nor loses a cycle while there is
room. A misaligned line's held trailing word merges or leaves alone in the same
cycles as before, and the beat trip stays 10 cycles (the bench measures 10 at
both commits). Four mutants of the changed RTL (no ``line_shift`` bypass, one
copy toggled by ``spad_wr_ready`` alone, the pick ignoring the release, a
release on the wrong beat) each fail their proof. At placement with ideal
clocks the review's run of d2b5cb8 gives ``spad_wr_ready`` +92.4 ps into
``u_aligner.beat_select`` and +66.2 ps into the pointer copies (274 and 299 ps
of the 369 ps used), the copies +51.3 ps to ``spad_wr_data`` and at least
+64.8 ps to the strobes, check bits and address (248 ps of the 309 ps after
clock to output), and ``u_aligner.buffer_release`` +89.6 ps into the landing.
Each lane copy reaches its 20 multiplexers (41 select pins) through one
buffer. The port paths are to be judged again on the tree.

The review of the two reset mends also worked these cases and found them
closing, by proofs (SBY, abc pdr) and by bench runs with cases of its own at
4 and 16 contexts. No header leaves before the drain has ended, and a busy
splitter implies that the initial credits have started, so a line held in
recovery always meets a drain that ends (the proof fails at step 8 with the
former ``issue_enable | abort`` term). Tile resets falling at every cycle from
20 before the drain's end to 10 after it, with ``CONTROL.ENABLE`` set and
clear, around the end of the first sweep, twice in one recovery, spanning the
drain's end, and with a core reset inside the recovery, all return every held
tag, with ``STATUS`` as specified. From any start state, with either
synchronizer resolving one edge late, all four enables are set at the 3rd edge
of a core reset and every region stays clocked for at least 2 edges after its
last reset edge, FIFO-half resets included (the proof fails at step 2 with the
former wiring). 480,000 random power-ups with each reset alone and all
together, both start orders and both ``tile_clk`` periods, left no output
high from the 4th edge. Test mode, scan shift, the logic depth into the
splitter's issue and the ``flit_rsp_valid`` path into the land gate were read
and are unchanged.

