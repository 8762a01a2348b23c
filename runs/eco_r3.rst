eco_r3: release 1.1's ECO with the load pointer kept, on route_r5's database
===========================================================================

The run used eco_r2's clone, which holds route_r5's final database,
extraction, netlist and GDS as release 1.0's. Its ECO scripts, RTL patch and
sign-off configuration were those of commits 96064de and 42e3460: ``make
eco-layout`` ran with release 1.0's GDS marked up to date, then ``make
eco-except``, ``signoff run --only frozen,goals``, a full ``signoff run`` of
``signoff/huron_bge_eco.toml`` and ``signoff run --record``. The first full run
read a copy of the configuration whose except list and goals were those of
42e3460 and whose comments and except reason were worded before that
commit.

.. image:: eco_r3.png

The layout, with the 101 added gates and 8 buffers in pink, at the north
edge beside the CSR and the completion FIFO.

What changed from eco_r2
------------------------

Most of every earlier patch was the completion FIFO's next-entry lookahead:
the read pointer passed an event only when the tile took it, so the output
register loaded either the entry under the pointer or the one after it, and
both were looked up ahead of ``tile_cpl_ready`` (two 8-to-1 multiplexers of 8
bits, 157 of trial 1's 202 gates). ``eco/rtl.patch`` now keeps release 1.0's
load pointer: ``read_ptr`` moves as an entry is loaded, as before, and only
``read_gray``, the pointer that crosses to the core side, waits for the take.
The load pointer is ``read_gray``'s count plus ``out_valid``, so its top bit
follows from ``read_gray[3]``, ``out_valid`` and ``read_ptr``, and the output
register again loads ``entry[read_ptr]``.

The two read sides were compared by k-induction (yosys ``sat -tempinduct``)
with ``write_gray_tile`` left free and one clock, asserting the ports, the
crossing pointer and the relation of the two ``read_ptr``: proved at
induction length 3. With ``read_gray`` made to follow ``load`` instead of the
take, the same proof failed. This was a one-off comparison and is not part of
the flow; the sign-off ``rtl`` and ``equiv`` checks prove the final netlist
against the patched RTL.

The scripts are eco_r2's trial 1 and 2 form: ``eco/cone.py`` takes each net
of the patched netlist that release 1.0 already computes and proves each
target with yosys ``sat``; ``eco/functional.tcl`` keeps released cells and
nets out of the repair, and feeds a released net that gains four or more
loads to them through a buffer. The released gates left without loads are
now removed with the nets that only they drove::

  cone: round 1, 64 gates, 3 targets disproved
  cone: round 2, 101 gates, 0 targets disproved
  cone: 19 target registers, 101 gates to add (99 copied, 2 inverters), 52 released nets taken, 59 cut points; every target proved
  ECO: 101 gates added, 19 registers moved to them, 72 gates of the released cones removed
  ECO: 8 released nets feed the added gates through a buffer
  ECO: 11 repair cells placed, 432 fillers removed in all
  ECO: 0 released cells resized or moved, 240 nets to route
  ECO: detailed route ended with 0 markers
  ECO: 4 threshold swaps among the copied cells, kept wires

The detailed route went from 649 markers after its first pass to 85, 53 and
0, in 15 minutes with 12 threads (29.9 GB peak).

Sign-off
--------

``signoff run --only frozen,goals``::

  PASS  frozen       7 of 7 items passed, 98 s
          note: placement: frozen.except allows 72 changes

with cells_added 109, cells_removed 72, cells_resized 0, cells_moved 0 and
nets_rerouted 330 (goal at most 400).

The full ``signoff run`` passed every check but ``record``, whose figure
``excepted_endpoints`` read 95 against eco_r1's 103 (release 1.0 has 95).
Which 8 endpoints eco_r1's exceptions reached beyond release 1.0's was not
looked into.
``signoff run --record`` then wrote the ``huron_bge_eco`` rows of
``runs/signoff.csv`` from this database, and gave::

  SIGNOFF PASS huron_bge_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable only because the clone has no locked limits
beside it; route_r7 compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_r1 (release 1.1 before)
     - eco_r3
   * - cells added / removed / resized / moved
     - 393 / 183 / 0 / 0
     - 109 / 72 / 0 / 0
   * - nets_rerouted (goal at most 400)
     - 799
     - 330
   * - func setup, slow
     - +2.8 ps
     - +4.7 ps (``u_aligner.out_data[413]``, as in release 1.0)
   * - func hold, fast
     - +1.5 ps
     - +1.4 ps (``u_csr.axil_rdata[1]`` to a scan input)
   * - shift setup / hold
     - +3,202 / +1.5 ps
     - +3,242 / +1.4 ps
   * - cells synthesized / placed
     - 61,402 / 70,579
     - 60,918 / 70,406
   * - wire length
     - 602,133 um
     - 600,759 um
   * - IR drop, worst rail / power
     - 2.47% / 88.9 mW
     - 2.47% / 88.9 mW
   * - bench, gatesim
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - coverage
     - 99.0% lines, 98.2% branches
     - 99.0% lines, 98.2% branches
   * - mutants
     - 29 of 30, 20 of 20 control
     - 29 of 30, 20 of 20 control; the scratchpad gate's test enable survives

The own checks were not run on this database; the clean ``make signoff`` of
run route_r7 runs them on its own copy of the same ECO.
