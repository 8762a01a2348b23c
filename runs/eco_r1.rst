eco_r1: the release 1.1 ECO on route_r5's database
==================================================

The ECO ran in a second clean clone, into which route_r5's final database,
extraction and GDS were copied as release 1.0's (``make eco-layout`` with that
GDS marked old, so that make did not rebuild release 1.0). Synthesis of the
patched RTL, the cone list, the functional stage and the finish ran at
2d3e29b, with the functional stage on eight threads. Sign-off at 2112b52 (the
except list and goals) then failed on func setup. The swap stage was added at
edfaa81, and the swap stage, the finish and ``signoff run --record`` ran at
that commit.

.. image:: eco_r1.png

The 393 copied cells (pink) sit beside the CSR and the completion FIFO at the
north edge, between the register block and the cones' sources.

The change
----------

``eco/rtl.patch`` sets ``STATUS.BUSY`` also from the descriptor FIFO's
``not_empty`` flop, the counters' busy (update loop and sweep), their
``pending_any`` and a new core-side compare of the completion FIFO's pointers.
The completion FIFO's read pointer now passes an event when the tile takes it,
not when it is loaded into the output register, so the compare counts the
event on ``tile_cpl_*`` as well, and the FIFO holds 8 events in all. The next
entry and its stored flag are looked up both ways ahead of
``tile_cpl_ready``, which only selects. ``ID`` reads 0x42470002.

Synthesis of the patched copy gave 61,402 cells. Its cones of the 19 changed
registers (``u_csr.axil_rdata`` bits 0, 1 and 3, the completion FIFO's read
pointer, ``out_valid`` and ``tile_cpl_counter``) hold 393 gates with 164 nets
at their boundary.

Functional stage
----------------

::

  ECO: 393 gates copied, 19 registers moved to them, 183 gates of the released cones removed
  ECO: 1329 fillers removed under the copied gates
  ECO: 0 hold buffers; 0 register inputs left short:
  ECO: 30 repair cells placed, 1444 fillers removed in all
  ECO: 0 released cells resized or moved, 583 nets to route
  ECO: detailed route ended with 0 markers

The removed cells are 171 synthesized gates, eight hold buffers, one port
buffer behind ``tile_cpl_ready``'s hold buffer and three placement buffers,
the same names as on route_r4's database. The detailed route took 22 minutes
on eight threads at 28.7 GB; its first pass left 826 markers and the third 0.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - functional stage and finish
     - every check passed but slack: func setup -15.6 ps at
       ``u_csr.axil_rdata[3]``, from ``u_rst_core.output_chain[1]`` through
       the copied ``BUSY`` cone. Its x1 gates drive long wires (19.5 fF at
       ``eco_cell_210``), which the functional stage's view did not see,
       since it keeps the release's extraction on nets that gained a load.
   * - swap stage added
     - 12 copied cells on paths under 10 ps swapped to SLVT on the ECO's
       own extraction, wires kept: ``axil_rdata[3]`` +219.3 ps. Sign-off
       with ``--record``: 27 checks passed; goals failed on
       ``nets_rerouted``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pass: ports, pins, pin order, outline and clock tree unchanged, 183
       removed cells as listed in ``except``. cells_added 393,
       cells_removed 183, cells_resized 0, cells_moved 0, nets_rerouted 799
   * - goals
     - ``nets_rerouted`` 799 against 400, missed. The row stands in
       ``signoff/pending``. This record first read the figure as 190 released
       nets with changed pins and about 610 neighbours moved by the router;
       eco_r2 found that it counts the 393 added and 183 removed nets too, and
       that 223 released nets changed, 33 of them moved by the router.
   * - slack
     - func setup +2.8 ps (``tile_cpl_counter[6]``, slow), hold +1.5 ps
       (fast); shift setup +3,202 ps, hold +1.5 ps
   * - bench
     - 12 runs, 18 items, ``test=quiesce`` among them; 490.9 Gb/s, 10 cycles
   * - equiv, rtl
     - pass against the patched netlist and RTL
   * - mutants
     - 29 of 30, 19 of 20 control. Survivors: the spad gate's test enable
       (as in release 1.0) and ``u_landing.successor_valid`` stuck at 1,
       drawn because the ECO's sources moved the draw; no test for it yet
   * - coverage, gatesim
     - 99.0% lines, 98.2% branches; 24 of 24
   * - ir, power, drc, lvs, routing
     - 2.47%, 88.9 mW, pass

On the patched RTL against release 1.0's, the bench's quiesce run fails at its
first case (``make eco-quiesce-release``)::

  BENCH FAIL at 1326.807 ns, core cycle 1408: quiesce case a, every line
  written and the events of the descriptors not taken: STATUS.BUSY reads 0
  (STATUS 00000001) while work is held (accepted gets with lines to write 0,
  events not taken by the tile 20)

Hand-off
--------

``make handoff`` on this database built every view and read each one back.
The netlist with the SPEF and each mode's SDC: func slow +2.78 / +9.21 ps,
func fast +138.98 / +1.50 ps, shift slow +3,201.81 / +23.83 ps, shift fast
+3,426.28 / +1.50 ps (setup / hold). Clock report at the slow corner:
core_clk 286.3 to 330.7 ps (skew 44.4 ps), cfg_clk 291.9 to 318.8 ps,
tile_clk 287.8 to 307.5 ps, all targets met.

Not done in this run: the own checks, which ``make signoff`` runs on the ECO's
database (route_r5), and any attempt to reduce the nets that the ECO adds,
removes or reroutes (eco_r2).
