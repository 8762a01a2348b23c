metal_r5: both releases in one make signoff
============================================

One ``make signoff`` ran in a clean clone of 90f99d1 with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages, 6 for the metal stages, sign-off on 8 jobs),
from 23:07 UTC. It rebuilt release 2.0, signed it off, ran the own checks on
its final database, then built release 2.1 on that database, signed it off
and ran the own checks on release 2.1's database. Nothing in the clone was
changed or built by hand before ``make signoff`` ended. The run is compared
with route_r12 (release 2.0) and with metal_r4 (both releases, from
cad3cb9).

90f99d1 differs from metal_r4's cad3cb9 in ``eco/metal.mk`` (sign-off's
inputs built first; the GDS layer comparison as a check with a failing
case; the ``event_lost`` check's failing case), ``flow/backend.mk`` (both
sign-off steps take their verdict from the log's last line and can be
handed a saved log), ``flow/flow.mk`` (a second failing case of the spare
check), ``scripts/spare_check.tcl`` (the spread per kind, and over the free
spares only when a spare table is given), ``scripts/gds_layer_diff.py``,
the new ``scripts/gds_add_shape.py`` and ``scripts/lib_diff.py``, the
header of ``scripts/spare_table.tcl``'s table, ``signoff/pending`` (the
text of the ``equiv`` row) and documents. The RTL, the patches, the
constraints, the stage scripts and ``eco/metal.tcl`` are cad3cb9's.

Release 2.0
-----------

Every database of the back end is byte for byte route_r12's, from
``7_repair.odb`` through ``9_route.odb``, the three ECO rounds
(``9_eco.odb``, ``9_eco2.odb``, ``9_eco3.odb``), ``10_final.odb`` and
``10_final.v``. The GDS differs only in its time stamps: KLayout's layout
comparison (``LayoutDiff``) finds the two files equal, 191 cells each.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - synthesis
     - 23:09
   * - global route
     - 23:34
   * - detailed route
     - 00:30
   * - ECO rounds 1, 2 and 3
     - 00:48, 01:05, 01:17
   * - GDS
     - 01:21 (2 h 14 min from the start)
   * - ``signoff run signoff/huron_bge.toml``
     - 01:36
   * - own checks
     - 01:53

Sign-off of release 2.0, with ``record`` on release 2.0's rows of
``runs/signoff.csv`` as committed::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS huron_bge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are route_r12's: func setup +3.5 ps (slow), hold +5.0 ps
(func, fast), shift hold +0.1 ps (fast), 87.18 mW, IR drop 2.48%, 580,161 um
of wire, 0 router markers and 0 DRC.

The own checks on release 2.0's final database passed, each also failing on
its bad input: scan shift (16 chains of 1,308 bits), the four-state check,
the clock report, SLVT (6.28%), idle power (9.13 against 89.50 mW, 10.2%)
and the spare check. The spare check now prints the worst distance of each
kind; the worst is 19.1 um (``inv1``), as before, and every kind is within
the 20 um target.

Release 2.1
-----------

Metal stages (cores 9 to 14, 6 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Time
   * - copy of release 2.0's final database
     - 01:53
   * - spare wiring (``eco/metal.tcl``)
     - 14 s
   * - prepare (changed nets, DEF)
     - 10 s
   * - route pass 1, splice, rule check
     - 3 min 35 s, 3 s, 33 s: 16 markers on changed nets
   * - route pass 2, splice, rule check
     - 3 min 32 s, 2 s, 34 s: 4 markers
   * - route pass 3, splice, rule check
     - 3 min 33 s, 3 s, 33 s: 0 markers
   * - finish (checks, extraction, GDS)
     - 1 min 59 s
   * - held-layer comparison
     - 42 s
   * - in all, to the GDS and the held-layer check
     - 15.5 min (01:53 to 02:08:38)
   * - patched sources and synthesis, then ``signoff run signoff/huron_bge_metal.toml``
     - 02:08 to 02:24:47
   * - own checks and the GDS layer comparison
     - 02:24 to 02:56:19 (``make signoff`` ended with exit status 0)

``metal_routed.odb``, ``10_edit.odb``, ``10_final.odb`` and ``10_final.v``
are byte for byte metal_r4's (and so metal_r3's). The layout picture of
this database is ``runs/metal_r3.png``.

``make held-layers``::

  nets with other wiring: 48 (changed nets: 48)
  opens among the changed nets: 0
  held layers: PASS

Sign-off of release 2.1, with ``record`` on the ``huron_bge_metal`` rows of
``runs/signoff.csv`` as committed::

  OPEN  equiv        5 of 6 items passed, 341 s
          error registers: 4 of 10520 registers' next states are undecided: u_spad_port.entry_ecc[0][17], u_spad_port.entry_ecc[0][26], u_spad_port.entry_ecc[1][17], u_spad_port.entry_ecc[1][26] [open: tool: ...]
  PASS  frozen       18 of 18 items passed
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN huron_bge_metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal metal_r4's: func setup +3.2 ps (slow), hold +5.0 ps (func,
fast), shift setup +3,281 ps (slow), shift hold +1.4 ps (fast), 87.31 mW,
IR drop 2.48%, 580,868 um of wire and 776,324 vias, 0 router markers and 0
DRC, 61,860 cells in the patched synthesis, clock-pin slew 46.5 ps;
cells added, removed, resized and moved 0, nets rerouted 48; bench 18 of
18, gatesim 24 of 24, coverage 99.0% lines and 98.2% branches, mutants 29
of 30 and 20 of 20.

Register proof
--------------

Sign-off's ``equiv`` check (signoff 1.6d) wrote, in its folder
``equiv/``, ``points.txt``::

  undecided registers u_spad_port.entry_ecc[0][17]
  undecided registers u_spad_port.entry_ecc[0][26]
  undecided registers u_spad_port.entry_ecc[1][17]
  undecided registers u_spad_port.entry_ecc[1][26]
  only in the final netlist: scan_lockup_cfg
  only in the final netlist: scan_lockup_tile

and ran, by ``abc.log.cmd``::

  yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases'

``abc.cases`` holds no case (``# DONE``). ABC's ``dprove`` on that run's
``abc.aig`` (``yosys-abc -c "read abc.aig; print_stats; dprove"``, one
core)::

  abc_metal_r5 : i/o =12433/10484  lat =    0  and =   5371  lev = 21
  The network has no latches. Running CEC.
  ITERATION  6 : Confs = 160000. FraigBTL = 65536.
  Proof = 14. Counter-example = 0. Fail = 0. FailReal = 0. Zero = 81.
  TOTAL RUNTIME    =     2.49 sec
  Nodes =       0.  Levels =    0.  Fraiging    =     2.49 sec
  UNSATISFIABLE  Time =     4.88 sec

So the miter that the check builds is decided by ABC in about 5 s, and the
check's own script stops short of it. The item stays open on its ``tool:``
row, which now gives this run's evidence. ``make metal-cone-equiv`` proves
the four next states by BDD on the final and the synthesized netlists
(4 of 4), and fails when ``entry_ecc[0][17]`` is paired with
``entry_ecc[0][16]``.

Own checks of release 2.1
-------------------------

Each passed and also failed on its bad input:

* scan shift, 16 chains of 1,308 bits;
* the four-state check on the final netlist, and its three planted
  failures;
* the clock report: core_clk 292.4 to 341.6 ps (skew 49.3), cfg_clk 307.8 to
  320.4 ps, tile_clk 292.4 to 318.4 ps at the slow corner, all targets met;
  and missed under a 300 ps ceiling;
* SLVT 6.28%, and failed under a 1% limit;
* idle power 9.13 against 89.50 mW (10.2%), and failed with every gate held
  open;
* the spare check with the spare table: 22 used spares drive the nets in
  the table, 1,536 spare inputs tied, 743 outputs open; the spread of the
  free spares reported, not held (below); and failed on a broken copy, on a
  wrong net for ``spare_11_dff`` and with every XOR2 listed as used;
* the ECC cone proof (4 of 4, the neighbour pair caught);
* the held layers (and the copy with an M5 wire moved);
* ``test=event_lost`` fails on release 2.0's RTL::

    BENCH FAIL at 1127.103 ns, core cycle 1196: event_lost case completion FIFO, 3 events: ERROR reads 00000000, expected 00000008

  and the check fails when handed the patched RTL, where the run passes;
* the GDS layer comparison: ``PASS gds layers: 7 of 47 layers differ, all among 19/0, 20/0, 21/0, 25/0, 30/0, 35/0, 40/0`` (M1 via pads, V1, M2, V2, M3, V3 and M4; every base layer and every layer from V4 up equal), and ``FAIL gds layers: 50/0 M5 drawing differs`` on the copy with a 1 um square on M5.

Worst distance from a row position to the nearest free spare, by cell
type::

    INVx1_ASAP7_75t_R         19.0 at 205.7 137.0
    BUFx2_ASAP7_75t_R         18.8 at 205.7 137.0
    NAND2x1_ASAP7_75t_R       33.6 at 110.7 137.0
    NOR2x1_ASAP7_75t_R        49.9 at 128.7 137.0
    AOI21x1_ASAP7_75t_R       18.9 at 159.7 137.0
    OAI21x1_ASAP7_75t_R       31.7 at 141.7 137.0
    AO21x1_ASAP7_75t_R        42.1 at 152.7 137.0
    XOR2x1_ASAP7_75t_R        18.6 at 124.6 15.0
    AO22x1_ASAP7_75t_R        18.6 at 125.6 15.0
    DFFHQNx1_ASAP7_75t_L      18.3 at 157.7 137.0
    DFFASRHQNx1_ASAP7_75t_L   18.3 at 97.6 15.0
    TIEHIx1_ASAP7_75t_R       18.3 at 126.6 15.0
    TIELOx1_ASAP7_75t_R       18.2 at 126.6 15.0

The four kinds over 20 um are the ones that release 2.1 took in clusters 9
to 12; the worst positions lie on the top row above those clusters.

Hand-off
--------

``make handoff`` in the clone built release 2.0's views from its final
database (``build/handoff``), and ``make handoff handoff-fails lef-compare
lef-compare-fails`` with ``HANDOFF_RESULTS=build/metal/results`` and
``REFERENCE_LEF`` on release 2.0's abstract built and read back release
2.1's (``build/handoff_21``), on cores 0 to 2 while the own checks ran.
Every reader took its view, and each refused its cut copy. The abstracts
are equal::

  outline 219.942 x 138.24 um, 1546 pins, 1588 shapes in the reference
  PASS outline, pin names, directions, layers and shapes equal

The netlist read-back of release 2.1 gives worst slack (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - max
     - min
   * - func, slow
     - +3.16
     - +7.14
   * - func, fast
     - +126.70
     - +5.02
   * - shift, slow
     - +3,281.10
     - +14.08
   * - shift, fast
     - +3,471.45
     - +5.16

The hand-off SDC that OpenSTA writes differs from release 2.0's only in
the reference pins of the port delays (func: ``u_csr.core_req_wdata[18]``
and ``u_tag_table.write_valid`` in place of ``u_csr.core_req_wdata[24]``
and ``u_splitter.end_byte[2][6]``; shift: ``u_csr.core_req_wdata[0]`` in
place of ``u_rst_core.release_chain[1]``); with those pins taken out, the
two files are equal in both modes.

Release 2.0's four Liberty models are byte for byte route_r12's.
``python3 scripts/lib_diff.py`` of release 2.0's model against release
2.1's (6,149 tables in each func model, 6,188 in each shift model, the same
tables in both):

func, slow::

  2484 of 6149 common tables differ
  timing type          table            largest change       from         to  pin (related pin)
  hold_rising          fall_constraint          -1.677    226.930    225.254  axil_wdata[4] (cfg_clk)
  hold_rising          rise_constraint          -1.909    219.011    217.102  axil_wdata[4] (cfg_clk)
  max_clock_tree_path  cell_fall                +0.974    366.361    367.334  cfg_clk ()
  max_clock_tree_path  cell_rise                +0.893    324.738    325.630  cfg_clk ()
  min_clock_tree_path  cell_fall                +1.085    333.523    334.609  cfg_clk ()
  min_clock_tree_path  cell_rise                +1.004    293.358    294.362  cfg_clk ()
  rising_edge          cell_fall                +3.658    492.851    496.509  tile_cpl_counter[0] (tile_clk)
  rising_edge          cell_rise                +4.343    503.443    507.786  tile_cpl_counter[0] (tile_clk)
  rising_edge          fall_transition          +0.272     19.602     19.874  tile_cpl_counter[0] (tile_clk)
  rising_edge          rise_transition          +0.302     16.235     16.537  tile_cpl_counter[0] (tile_clk)
  setup_rising         fall_constraint         +26.213     64.345     90.558  flit_rsp_valid (core_clk)
  setup_rising         rise_constraint          +1.907   -189.409   -187.502  axil_wdata[4] (cfg_clk)

shift, slow::

  3419 of 6188 common tables differ
  timing type          table            largest change       from         to  pin (related pin)
  combinational        cell_fall                +1.023    347.206    348.229  axil_awready (cfg_rst_n)
  combinational        cell_rise                +0.936    353.294    354.229  tile_desc_ready (tile_rst_n)
  combinational        fall_transition          +0.019     19.872     19.891  axil_awready (cfg_rst_n)
  combinational        rise_transition          +0.014     16.206     16.221  axil_awready (cfg_rst_n)
  hold_rising          fall_constraint          -1.677    276.796    275.120  axil_wdata[4] (scan_clk)
  hold_rising          rise_constraint          -1.908    268.877    266.969  axil_wdata[4] (scan_clk)
  max_clock_tree_path  cell_fall                +0.000    425.923    425.924  scan_clk ()
  max_clock_tree_path  cell_rise                +0.000    400.037    400.038  scan_clk ()
  min_clock_tree_path  cell_fall                +0.000    339.225    339.225  scan_clk ()
  min_clock_tree_path  cell_rise                +0.000    320.072    320.072  scan_clk ()
  rising_edge          cell_fall                +3.659    543.068    546.726  tile_cpl_counter[0] (scan_clk)
  rising_edge          cell_rise                +4.344    553.659    558.003  tile_cpl_counter[0] (scan_clk)
  rising_edge          fall_transition          +0.272     19.602     19.874  tile_cpl_counter[0] (scan_clk)
  rising_edge          rise_transition          +0.302     16.235     16.537  tile_cpl_counter[0] (scan_clk)
  setup_rising         fall_constraint         +93.730    108.031    201.761  cfg_rst_n (scan_clk)
  setup_rising         rise_constraint         +95.319    141.774    237.093  cfg_rst_n (scan_clk)

In the fast models, 1400 of 6149 tables differ in func and 3407 of 6188 in shift; the largest func change is +1.93 ps (clock to output of ``tile_cpl_counter[0]``), the largest shift changes are the setup of ``cfg_rst_n`` (+49.0 ps, 43.6 to 92.6 ps, rise) and the hold of ``tile_rst_n`` (-6.1 ps, 139.6 to 133.6 ps, fall).

The causes, read from path reports on both final databases of this run
(``report_checks`` in an OpenROAD session opened as the hand-off's, with
``scripts/handoff_open.tcl``, the slow corner, the extracted SPEF and the
mode's SDC): ``flit_rsp_valid`` now reaches
``u_wake.enable_tag`` through ``spare_09_inv0`` and ``spare_09_nand1``
(the tag gate's wake term while the completion FIFO holds an event), with
+11.9 ps of slack against its input budget, where release 2.0's worst path
from that port went to the land gate's enable with +36.4 ps; the net of
``tile_cpl_counter[0]``'s output inverter carries 4.2 fF against 3.8 fF,
and it is not among the changed nets, so the difference is a new wire beside
it; and in shift, ``cfg_rst_n`` reaches ``u_csr.axil_rdata[0..2]`` 300 ps
later through the ``ID`` terms built from spares of clusters 10 and 11, with
over 6 ns of slack.

Exit status of make signoff
---------------------------

``make signoff`` at 90f99d1 must end with a non-zero status when either
sign-off ends in anything but PASS or OPEN, or when an own check fails.
This was shown once, in metal_r4's clone moved to 90f99d1 (make found its
layout up to date), with ``SIGNOFF_LOG`` set to metal_r4's release 2.0
sign-off log (last line ``SIGNOFF PASS huron_bge: 28 passed; ...``) and
``METAL_SIGNOFF_LOG`` set to the log of metal_r4's first release 2.1
sign-off, whose last line is::

  SIGNOFF FAIL huron_bge_metal (not signed off): 16 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

From 23:09 to 00:00 UTC, on cores 0 to 2, every own check of both releases
ran and passed, and the run ended::

  sign-off verdict: SIGNOFF FAIL huron_bge_metal (not signed off): 16 passed; ...
  make[2]: *** [eco/metal.mk:150: metal-signoff-run] Error 1
  make[1]: *** [eco/metal.mk:143: metal-signoff] Error 2
  make: *** [flow/backend.mk:146: signoff] Error 1

with exit status 2. A log cut before its verdict line, handed to
``metal-signoff-run`` alone, fails it too, and one that ends in SIGNOFF
OPEN passes it.

Release bars
------------

``signoff run --release signoff/huron_bge_metal.toml -j 6`` on this run's
database ran in a checkout of f6b6ad3 beside the locked limits, with
``build/`` linked to this run's, from 02:36 to 02:54 UTC. Under the release
bars nothing may be open, so the open ``equiv`` item counts as an error
there, and the verdict is a failure (exit status 1)::

  PASS  lock         1 of 1 items passed, 0 s
  ERROR equiv        5 of 6 items passed, 538 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL huron_bge_metal (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every other check passed, ``lock`` and ``record`` among them. No release
pass is claimed for release 2.1.

``signoff run --record signoff/huron_bge_metal.toml -j 6`` on the same
database, in a second clone of f6b6ad3 with ``build/`` linked to this run's,
gave ``SIGNOFF OPEN huron_bge_metal (not signed off): 27 passed; open:
equiv`` (``record`` not applicable while written: "17 figures were written
to runs/signoff.csv, not compared"). The rows it wrote equal the committed
ones, so ``runs/signoff.csv`` is unchanged.

Against metal_r4
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - metal_r4 (cad3cb9, then a904cd9)
     - metal_r5 (90f99d1)
   * - release 2.0 databases
     - byte for byte route_r12's
     - byte for byte route_r12's
   * - release 2.0's GDS written
     - 2 h 16 min from the start
     - 2 h 14 min
   * - release 2.0 sign-off
     - SIGNOFF PASS, record passing
     - SIGNOFF PASS, record passing
   * - release 2.1 databases
     - metal_r3's
     - byte for byte metal_r4's
   * - release 2.1 sign-off in ``make signoff``
     - SIGNOFF FAIL on missing inputs (13 checks); SIGNOFF OPEN only in a
       second ``make metal-signoff``
     - SIGNOFF OPEN, 28 passed, open: equiv
   * - exit status of ``make signoff``
     - 2
     - 0
   * - own checks of release 2.1
     - without the GDS layer and ``event_lost`` failing cases
     - every check with its failing case
   * - spare spread on release 2.1
     - over every spare, used ones included (19.1 um)
     - over the free spares by cell type, reported (worst 49.9 um, NOR2)
   * - whole run
     - 3 h 48 min to the failed release 2.1 sign-off, then 41 min of ``make metal-signoff``
     - 3 h 49 min in one step (23:07 to 02:56)

Still open
----------

* ``equiv`` stays open on its ``tool:`` row, so release 2.1's sign-off is
  SIGNOFF OPEN, not PASS, and release 2.0 stays the last release signed off
  in full.
