metal_r1 to metal_r3: release 2.1's metal-only ECO on route_r12's database
============================================================================

The three runs built release 2.1 on route_r12's final database (release 2.0),
copied into ``build/backend/results``, with the stages of ``eco/metal.mk``:
the patched synthesis, ``eco/metal.tcl`` (spare wiring), ``make
metal-route`` (route of the changed nets under the held layers), the
finish, ``make held-layers`` and ``signoff run
signoff/huron_bge_metal.toml``. ``make signoff`` rebuilds route_r12's
database from a clean checkout, but that run has not been made for
release 2.1, so release 2.1 is not signed off. Sign-off ran on 6 to 8 jobs
and the own checks beside it on 3 to 5 cores.

The change
----------

The patched bench's ``test=event_lost`` fails on release 2.0's RTL (``make
metal-event-lost-release``)::

  BENCH FAIL at 1127.103 ns, core cycle 1196: event_lost case completion FIFO, 3 events: ERROR reads 00000000, expected 00000008

On the patched RTL it passes at seeds 1 to 12 with both tile periods, every
other bench run passes, and ``test=resets_random`` passes at seeds 25, 78,
84, 138, 192, 314 and 325 and at 200 of 200 seeds with each tile period
(0.8 and 2.5 ns, bench sweep on the patched RTL, 4,654 tile resets checked
for a firm ``EVENT_LOST``).

Spares used, by kind and cluster:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - For
   * - 9 (110, 130 um)
     - nand0, nand1, nor0, nor1, inv0
     - FIFO and sweep terms, tag gate enable
   * - 10 (143, 126 um)
     - nor0, nor1, ao21, oai21, inv1
     - merge of the FIFO and sweep terms, read select, ``ID`` bits 1:0
   * - 11 (146, 127 um)
     - dff, nor0, nor1, aoi21, oai21, ao21, inv0, inv1
     - flag register, clear, hold and reset, ``ID`` load term and bit 2
   * - 12 (171, 122 um)
     - nand0, nor0, nor1, ao21
     - zero term, merge, read multiplexer of ``rsp_rdata[3]``

22 spares in all, and the TIEHI cells of clusters 10 and 11 feed two more
inputs. 48 nets were added or routed again (``nets_rerouted`` 48 against
150): 22 new nets, 20 nets of release 2.0 that gain or lose a load and 6
tie nets.

Route and held layers
---------------------

Sessions of metal_r2 (on cores 4 to 9, 6 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Time
   * - spare wiring (``eco/metal.tcl``)
     - 17 s
   * - prepare (changed nets, DEF)
     - 11 s
   * - route (71,353 nets held as special, M2 to M4)
     - 5 min 8 s in metal_r1
   * - splice
     - 8 s
   * - finish (checks, extraction, GDS)
     - 2 min 2 s
   * - held-layer comparison
     - about 1.5 min

metal_r3's route passes (route, splice and rule check) took 5 to 10 min
each, the rule check about 40 s of it, and the finish 2 min.

``make held-layers`` on both runs::

  cells: 0 added, 0 removed, 0 moved, 0 resized
  nets with other wiring: 48 (changed nets: 48)
  shapes on M5 and up: 74694 before, 74694 after, 0 gone, 0 new
  held layers: PASS

The changed nets use M2 to M4 and VIA12 to VIA34. A per-layer XOR of the two
GDS files (``make metal-gds-diff``, metal_r1) finds 7 of 47 layers changed:
M1 (0.007 um2, the via landing pads), V1, M2, V2, M3, V3 and M4. Every base
layer and every layer from V4 up is equal, so the change re-cuts seven masks.

Sign-off
--------

metal_r1::

  SIGNOFF FAIL huron_bge_metal (not signed off): 26 passed; failed: equiv, routing, drc, record

* ``routing`` found 24 misses between changed and held wires (corner
  spacing on M2 to M4, end-of-line keep-out on M4), and ``drc`` 3 of
  M3.S.6. The route session sees the held nets as special wires, and the
  router checks only their parallel spacing.
* ``equiv`` left four next states of ``u_spad_port.entry_ecc`` undecided at
  50,000 conflicts, also with patience 20. The ECO does not touch them, and
  their cones in the patched netlist equal release 2.0's. ``make
  metal-cone-equiv`` proves the four by BDD and fails when a register is
  paired with its neighbour, and ``signoff/pending`` holds the row.
  An earlier ``ID`` mapping on the plain decode net failed ``equiv`` on
  ``axil_rdata[0..2]`` (the proof covers the unused codes of the one-hot CSR
  state), and the mapping now takes the load term from release 2.0's decode.
* ``record`` has no rows for ``huron_bge_metal`` yet.

metal_r2 lengthened the held wires on M3 and M4 by 24 nm at their ends in
the route session (on M2 as well, the first try closed three pins of
changed nets and the route stopped on 3 shorts)::

  SIGNOFF FAIL huron_bge_metal (not signed off): 26 passed; failed: routing, drc, record; open: equiv

``routing`` still found 16 corner-spacing misses (14 on M3, 2 on M2), most
of them at via pads of the long nets that the ECO taps (``net7085``, the
core reset, with 31 loads). ``make metal-route`` now ends with the router's
own rule check of the spliced result over the changed nets' box, which
finds the same 16 markers, and fails on any marker that touches a changed
net. A route that also lengthened the held via pads on M3 and M4 left 17
such markers in that check, so it went no further, and the stage keeps
metal_r2's margin.

metal_r3 routed in passes. Each rule marker on a changed net becomes an
obstruction for the next pass, 60 nm larger on every side on M3 and M4 and
its own box on M2 (a larger one on M2 closed the access to two pins of
changed nets, and that pass stopped on 3 router markers). The pass with
metal_r2's 14 M3 spots left 5 markers (4 new on M3, 1 on M2), and the pass
with all 19 spots left 0::

  metal check: 0 markers touch a changed net, 59 others in the box (release 2.0's own)

The 59 others are release 2.0's own markers of the router's check in that
box, which sign-off's ``routing`` check does not count. The passes of
metal_r3 were run by hand with the stage's scripts. ``make metal-route``
then ran its own loop from the start on copies of the same databases
(``build/metal_loop``, 3 threads): 16, 4 and 0 markers in its three passes,
so the stage as committed ends clean. Its obstruction list has one M2 spot
more than metal_r3's second pass, and this record first said that its
routing differs from metal_r3's without comparing them. Run metal_r4 made
the same loop from a clean checkout, and its routed and final databases
are byte for byte metal_r3's. In sign-off,
``routing`` passed::

  PASS  routing      5 of 5 items passed, 727 s

``signoff run signoff/huron_bge_metal.toml`` on metal_r3's database::

  SIGNOFF FAIL huron_bge_metal (not signed off): 28 passed; failed: record; open: equiv; not applicable: antenna, rebuilt, levels, faults

``drc`` passed as well. ``record`` failed only because ``runs/signoff.csv``
had no ``huron_bge_metal`` rows. ``signoff run --record`` on the same
database wrote them, and release 2.0's ``huron_bge`` rows stayed as they
were::

  SIGNOFF OPEN huron_bge_metal (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` is open on the pending row.

Figures against release 2.0
---------------------------

The table gives metal_r3, whose routing differs from metal_r2's only in the
changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_r12, release 2.0
     - metal_r3, release 2.1
   * - func setup, SS / TT / FF (ps)
     - +3.5 / +87.4 / +130.6
     - +3.2 / +87.9 / +130.2
   * - func hold, SS / TT / FF (ps)
     - +7.1 / +7.8 / +5.0
     - +7.1 / +7.8 / +5.0
   * - shift setup, SS / FF (ps)
     - +3,281.1 / +3,472.1
     - +3,281.1 / +3,471.5
   * - shift hold, SS / TT / FF (ps)
     - +3.7 / +4.5 / +0.1
     - +4.0 / +5.8 / +1.4
   * - core_clk / cfg_clk / tile_clk insertion, slow (ps)
     - 292.4-341.6 / 306.8-319.4 / 292.4-318.1
     - 292.4-341.6 / 307.8-320.4 / 292.4-318.4
   * - clock-pin slew (ps)
     - 46.5
     - 46.5
   * - power, typical (mW) / IR drop
     - 87.18 / 2.476%
     - 87.31 / 2.476%
   * - idle power (mW)
     - 9.13 against 89.50 (10.2%)
     - 9.13 against 89.50 (10.2%)
   * - SLVT share
     - 6.28%
     - 6.28%
   * - wire length (um) / vias
     - 580,161 / 775,464
     - 580,868 / 776,324
   * - router markers in sign-off / DRC
     - 0 / 0
     - 0 / 0

Worst func setup stays the ``tile_desc_data[127]`` input path. The shift
hold margin at the fast corner grew from +0.1 ps to +0.7 ps in metal_r2 and
+1.4 ps in metal_r3, since the new wires add capacitance next to that
path's nets. The hand-off
views of metal_r3's database (``make handoff handoff-fails lef-compare`` with
``HANDOFF_RESULTS=build/metal/results``) were built and read back. The
netlist read-back gives func setup +3.2 ps (slow) and hold +5.0 ps (fast),
and shift hold +5.2 ps (fast), which is the reference register difference
that the README describes. ``make lef-compare`` against release 2.0's
abstract passed (outline and all 1,546 pins equal).

Own checks on metal_r2's database, and again on metal_r3's: scan shift (16 chains of 1,308 bits, and
the broken chain caught), the four-state check on the ECO netlist (netlist
mode, clean and all three planted failures caught), the clock report (all
targets met, and the 300 ps ceiling missed as it must), SLVT, idle power,
the spare check with the used spares (and both of its failing cases),
the held-layer comparison and its failing case, and the ECC cone proof
passed.

Still open
----------

* ``equiv`` stays open on the ``tool:`` row, so sign-off of
  ``huron_bge_metal`` can reach SIGNOFF OPEN, not PASS.
* One ``make signoff`` from a clean checkout that builds and signs off both
  releases and passes ``record`` with the rows written here (run metal_r4
  made it at cad3cb9, whose ``metal-signoff`` lacked the patched sources
  and synthesis; see its record).
