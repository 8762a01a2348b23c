metal_r4: both releases from a clean checkout
=============================================

One ``make signoff`` ran in a clean clone of cad3cb9 with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages, 6 for the metal stages), from 17:48 UTC. It
rebuilt release 2.0, signed it off, ran the own checks on its final
database, then built release 2.1 on that database and began its sign-off.
Nothing in the clone was changed or built by hand before ``make signoff``
ended. The run is compared with route_r12 (release 2.0) and metal_r3
(release 2.1 on route_r12's database).

Release 2.0
-----------

Every database of the back end is byte for byte route_r12's, from
``7_scan.odb`` through ``9_route.odb``, the three ECO rounds
(``9_eco.odb``, ``9_eco2.odb``, ``9_eco3.odb``) and ``10_final.odb``. The
synthesized netlist differs only in the source paths of its attributes (the
clone's folder), SPEF files only in their date line, and the GDS only in its
time stamps: KLayout's layout comparison (``LayoutDiff``) finds the two GDS
files equal, 191 cells each.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - synthesis
     - 17:50
   * - global route
     - 18:15
   * - detailed route
     - 19:13
   * - ECO rounds 1, 2 and 3
     - 19:32, 19:50, 20:02
   * - GDS
     - 20:04 (2 h 16 min from the start)
   * - ``signoff run signoff/huron_bge.toml``
     - 20:19
   * - own checks
     - 20:38

Sign-off of release 2.0, with ``record`` on release 2.0's rows of
``runs/signoff.csv`` as committed::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS huron_bge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks on release 2.0's final database passed, each also failing on
its bad input: scan shift (16 chains of 1,308 bits), the four-state check,
the clock report, SLVT (6.28%), idle power (9.13 against 89.50 mW, 10.2%)
and the spare check (51 clusters, 867 cells).

Release 2.1
-----------

Metal stages (cores 9 to 14, 6 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Time
   * - copy of release 2.0's final database
     - 0 min (20:38)
   * - spare wiring (``eco/metal.tcl``)
     - 14 s
   * - prepare (changed nets, DEF)
     - 10 s
   * - route pass 1, splice, rule check
     - 3 min 36 s, 3 s, 34 s: 16 markers on changed nets
   * - route pass 2, splice, rule check
     - 3 min 32 s, 3 s, 34 s: 4 markers
   * - route pass 3, splice, rule check
     - 3 min 32 s, 3 s, 33 s: 0 markers
   * - finish (checks, extraction, GDS)
     - 2 min 2 s
   * - held-layer comparison
     - about 1.5 min
   * - in all, to the GDS
     - 15 min (20:38 to 20:53)

The route passes' obstruction list holds 20 spots (metal_r3's hand-run
second pass had 19; one more M2 spot), and the routed and final databases
(``metal_routed.odb``, ``10_final.odb``, ``10_final.v``) are byte for byte
metal_r3's. metal_r3's record had said that the stage's own loop routes
differently from metal_r3; the databases were not compared then, and they
are equal.

``make held-layers``::

  nets with other wiring: 48 (changed nets: 48)
  opens among the changed nets: 0
  held layers: PASS

``make metal-gds-diff`` (per-layer XOR of the two GDS files): 7 of 47
layers differ, M1 (0.0078 um2, via landing pads), V1, M2, V2, M3, V3 and
M4; every base layer and every layer from V4 up is equal.

The layout picture of this database is ``runs/metal_r3.png``, since the
two databases are equal.

Sign-off in ``make signoff``
----------------------------

``make signoff``'s sign-off of ``huron_bge_metal`` failed, and
``make signoff`` ended with exit status 2::

  SIGNOFF FAIL huron_bge_metal (not signed off): 16 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Each failed check reports a missing file under ``build/metal/src`` or
``build/metal/flow``: ``metal-signoff`` depended on release 2.1's GDS
alone, not on the patched sources and the patched synthesis that sign-off
reads. Runs metal_r1 to metal_r3 had built both beforehand. The checks that
read only the layout passed: frozen (18 of 18), placement, structure,
crossings, grid, lvs, parasitics, electrical, slack, corners, routing, drc,
exceptions, constrained, clocks and sdc.

The own checks ran after it and passed on release 2.1's database, each also
failing on its bad input: scan shift, the four-state check on the ECO
netlist (and its three planted failures), the clock report, SLVT (6.28%),
idle power (9.13 against 89.50 mW), the spare check with 22 used spares (and
both failing cases), the ECC cone proof (4 of 4, and the neighbour pair
caught), the held-layer comparison (and its failing case) and the
``event_lost`` run on release 2.0's RTL, which fails as it must::

  BENCH FAIL at 1127.103 ns, core cycle 1196: event_lost case completion FIFO, 3 events: ERROR reads 00000000, expected 00000008

a904cd9 makes the patched sources and synthesis prerequisites of
``metal-signoff`` and ``metal-signoff-run``. The clone was then moved to
a904cd9, which changes only ``eco/metal.mk`` and ``signoff/pending`` (the
text of the ``equiv`` row), and ``make metal-signoff`` ran in it from
21:38 UTC. Make found the layout up to date and ran sign-off and the own
checks again on the same database. It ended at 22:19 UTC with exit status
0: every own check passed again, each also failing on its bad input, and
the per-layer XOR again found the same 7 of 47 layers.

Sign-off there, with ``record`` on the ``huron_bge_metal`` rows that
``signoff run --record`` wrote from metal_r3's database::

  OPEN  equiv        5 of 6 items passed, 330 s
  PASS  frozen       18 of 18 items passed, 187 s
  PASS  routing      5 of 5 items passed, 756 s
  PASS  drc          3 of 3 items passed, 842 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN huron_bge_metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal metal_r3's but for the bench's simulation time: func
setup +3.2 ps (slow), hold +1.4 ps (shift, fast), 87.31 mW, 580,868 um of
wire, 61,860 cells in the patched synthesis; bench 18 of 18, gatesim 24 of
24, mutants 29 of 30 and 20 of 20. ``equiv`` leaves the same four next
states of ``u_spad_port.entry_ecc`` undecided, and it is open on its
``tool:`` row. ``signoff run --record`` on the same database, in a
second clone of a904cd9 with this run's ``build/`` linked in, gave SIGNOFF
OPEN (27 passed; open: equiv; record not applicable while written) and
wrote ``huron_bge_metal`` rows equal to the committed ones, so
``runs/signoff.csv`` is unchanged.

In the project's checkout at 6ecf3da, with the locked limits beside it,
``signoff run --only lock`` passes for both ``huron_bge`` and
``huron_bge_metal``.

Still open
----------

* ``equiv`` stays open on its ``tool:`` row: the check's ABC script
  (``&fraig -x`` and ``&sat -a`` at 50,000 conflicts) leaves the four
  ``u_spad_port.entry_ecc`` next states undecided, where ABC's ``dprove``
  proves the same miter, the check's own ``abc.aig``, in about 3 s. So
  sign-off of ``huron_bge_metal`` reaches SIGNOFF OPEN, not PASS.
* ``make signoff`` has not run in one piece at a904cd9 or later: this run's
  release 2.1 sign-off needed the second step above.
