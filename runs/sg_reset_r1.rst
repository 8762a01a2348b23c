sg_reset_r1: two faults at the ports, mended before layout
===========================================================

Two inputs at the reset ports broke the interface specification on the RTL
of e349652 (release 3.0's freeze before this run), and releases 2.0 and 2.1
have the same RTL terms. Both were mended in commit f50cb52, which becomes
release 3.0's RTL freeze, and each has a test that fails on e349652's RTL and
passes on f50cb52's. Nothing else in the RTL changed, and the bench's figures
are unchanged.

Headers in the drain time after a tile reset
--------------------------------------------

A tile reset during the drain time after a core reset started the recovery,
and the splitter let each context that held the tag of its next line send
that line on ``issue_enable | abort``. ``abort`` bypassed the drain, so the
header went out about 5 edges after ``tile_rst_n`` fell. A response to the
same tag from before the core reset, still on the link, then landed as the
new line.

The mend gives the splitter a separate ``abort_issue``, a register of the
sequencer set from the next state's recovery and the drain's end, in place of
``abort`` in the eligible mask and in ``req_valid``. A held line now waits for
the drain, and the recovery ends after it (specification, section Each reset
alone).

``test=tile_reset_drain`` (run ``core_reset,tile_reset_drain``) follows the
case: 4 gets of 20 to 40 KB with no request answered, a core reset of 8
cycles after 100 headers, 4 gets of 2 to 4 KB when ``tile_desc_ready``
rises, a tile reset of 8 cycles 600 cycles after the first credit, and the
old answers sent 12 cycles after it. On e349652's RTL::

  first header after the core reset at edge 746 with tag 128, first credit at edge 139, drain 2048 cycles
  BENCH FAIL at 10537.452 ns, core cycle 11866: header with tag 128 offered at edge 746 after the core reset, before edge 2187 (first credit at edge 139 and 2048 drain cycles)
  BENCH FAIL at 10561.428 ns, core cycle 11893: scratchpad byte 00000000239b4345 of get 112 is de, expected 0c

On f50cb52's RTL the first header comes at edge 2190 with tag 128, the
first edge after ``DRAIN_CYCLES`` + 141 as the restart table gives, and the
old answers are strays.
Seeds 1 to 20 pass, and seeds 1 to 10 all fail on e349652's RTL.

Gated outputs at the 4th edge from a random start
-------------------------------------------------

The wake registered the core reset from the synchronizer's output, which
falls after edge 2, so a region whose gate was closed at the fall first
clocked its reset at edge 4. From reset every reachable state keeps a gate
open while one of its port registers is high. A random power-up state can
hold ``flit_rsp_credit`` or ``spad_wr_valid`` high behind a closed gate, and
the port then shows it at the 4th edge.

The mend takes the wake's core term from the synchronizer's first ordinary
flop (``rst_early_n``), one edge ahead, and holds it three cycles after the
release where it held two. Every gate is then open for edge 3, where the
regions' flops first sample the reset, and the hold still ends at the same
edge after the release.

``make reset-start`` powers the design up in Verilator from random flop,
latch and memory state, drops the three resets together, and checks every
control output from the 4th edge of its own clock. Power-ups with an output
high at or after the 4th edge:

.. list-table::
   :header-rows: 1

   * - RTL
     - resets first, tile_clk 0.8 ns
     - resets first, 2.5 ns
     - clocks first, 0.8 ns
     - clocks first, 2.5 ns
   * - e349652
     - 99 of 10,000
     - 15 of 2,000
     - 5 of 40,000
     - 0 of 4,000
   * - e349652, longer run
     - 368 of 40,000
     - 85 of 10,000
     - 16 of 100,000
     - 1 of 10,000
   * - f50cb52
     - 0 of 10,000
     - 0 of 2,000
     - 0 of 40,000
     - 0 of 4,000
   * - f50cb52 with the wake's reset taken late (``make reset-start-fails``)
     - 42 of 10,000
     - 7 of 2,000
     - 3 of 40,000
     - 0 of 4,000

That is about 1 power-up in 110 with the resets asserted before the clocks
and 1 in 6,000 with the clocks running first. Each target takes about one
minute on four threads, 17 s of it the build.

Function at the mended RTL
--------------------------

``make function`` at 7a0f378 (f50cb52's RTL with the new test)::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     98.886 % lines, 98.105 % branches
  PASS  mutants      26 of 30 caught, 20 of 20 control
  figures: bench_beat_latency_cycles=10 bench_write_gbps=489.5

The draw moved with the new reset term. Its fourth survivor is
``u_rst_core``'s test-mode select on ``rst_early_n`` stuck at 1, which feeds
the raw reset to the wake. That opens the gates one edge earlier at
assertion and closes them at the same edge as before at release, so no port
shows it. The other three are release 3.0's earlier survivors.

The four-state check passes on the RTL and on the synthesized netlist
(``make xcheck XCHECK_NETLIST=build/flow/results/1_synth.v``, 36 s).

Not run here: gate-level simulation, coverage of the new test alone, and the
test at 4 and 16 contexts.
