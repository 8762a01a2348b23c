sg_place_r5: placement and tree on the mended RTL
=================================================

The trial ran again from synthesis on commit f50cb52, release 3.0's RTL
freeze, which mends the two faults at the ports of run sg_reset_r1 (the
splitter's ``abort_issue``, and the wake's core term from the reset
synchronizer's first flop). Flow files are sg_cts_r4's: repair at placement
to a 50 ps margin, the tree stage repairing to a 47 ps margin. Every stage ran
on four threads, but the function checks, the bench work and the reset check
ran beside it, so the stage times are longer than sg_place_r3's and say
nothing of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 275 s
     - 59,214 cells, 15,305.5 um2 with the macros (sg_place_r3: 58,927 and
       15,285 um2); every select and pointer copy counted
   * - floorplan, grid, scan swap
     - 144 s
     - 2.x's outline and pins
   * - global placement
     - 1,039 s
     - density 0.6, timing and routability driven
   * - detailed placement and repair
     - 215 s
     - 64,454 cells (L 31.4%, R 65.8%, SL 2.9%)
   * - scan stitching
     - 112 s
     - 10,653 flops on 16 chains of 665 and 666
   * - clock tree
     - 2,816 s
     - every sink inside the stage's band; 17,242 um2, 58% utilization

Placement
---------

``repair_timing.rpt``, ideal clocks and the placement estimate::

  core_clk   WNS     52.1 ps  TNS        0.0 ps  failing endpoints 0
  cfg_clk    WNS     79.4 ps  TNS        0.0 ps  failing endpoints 0
  tile_clk   WNS     96.8 ps  TNS        0.0 ps  failing endpoints 0
  land_wake  WNS     51.8 ps  TNS        0.0 ps  failing endpoints 0

Every ``core_clk`` path, ports included, has at least +52.1 ps (sg_place_r3:
+51.3). The ``cfg_clk`` figure is one path, ``u_csr.axil_rdata[3]``, where
sg_place_r3 had +183.7 ps; the next ``cfg_clk`` endpoint has +318.8 ps.

Clock tree
----------

::

  corner clock      sinks      min     mean      max     skew  outside
  slow   core_clk   10659    298.1    314.1    330.6     32.5        0
  slow   cfg_clk      113    303.5    308.7    315.3     11.8        0
  slow   tile_clk      65    303.1    317.7    331.4     28.3        0
  fast   core_clk   10659    180.2    196.0    217.1     36.8        0
  fast   cfg_clk      113    189.4    210.2    218.0     28.6        0
  fast   tile_clk      65    198.9    203.2    211.3     12.4        0
  zone pads 86, 0 removed by the trim, 0 ahead of the land gate, 0 macros lifted, floor pads 140 at 877 sinks, prediction time 2056 s
  after tree repair  slow  setup WNS    24.0 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  slow  hold  WNS     5.2 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  fast  setup WNS   181.6 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  fast  hold  WNS     5.0 ps  TNS       0.0 ps  failing endpoints 0

Every ``core_clk`` and ``cfg_clk`` sink, macros included, is predicted
inside 280 to 350 ps and inside the stage's own 295 to 340 ps. No endpoint
fails after the tree, where sg_cts_r4 left the land gate's enable at
-6.3 ps. Again no pad moved ahead of the land gate.

The classes after the tree (``scripts/class_slack.tcl`` on ``8_cts.odb``,
propagated clocks, placement estimate), against sg_cts_r4 and with what the
same class did between the tree and sign-off in release 2.0:

.. list-table::
   :header-rows: 1

   * - Class
     - sg_cts_r4 (ps)
     - sg_place_r5 (ps)
     - Release 2.0, tree to sign-off (ps)
     - sg_place_r5 with 2.0's change (ps)
   * - wake, ``flit_rsp_valid`` to the land gate
     - -10.3
     - +28.3
     - +25.0
     - +53.3
   * - wake, ``flit_rsp_valid`` to the wake registers
     - +74.2
     - +76.3
     - +15.9
     - +92.2
   * - ``flit_req_ready`` in
     - +108.2
     - +77.1
     - -9.6
     - +67.5
   * - ``spad_wr_ready`` in
     - +44.9
     - +52.0
     - 0.0
     - +52.0
   * - ``spad_wr_*`` out
     - +52.5
     - +47.9
     - -46.9
     - **+1.0**
   * - ``flit_*`` out
     - +80.5
     - +109.3
     - +2.5
     - +111.8
   * - gate enables from the wake registers
     - +275.6
     - +358.0
     - +38.3
     - +396.3
   * - ``core_clk`` registers
     - +49.5
     - +46.9
     - +4.3
     - +51.2
   * - ``cfg_clk`` to ``core_clk`` registers
     - +64.6
     - +57.9
     - -5.1
     - +52.8

Every class keeps a positive sum. The scratchpad outputs
(``read_ptr_copy[25]`` to ``spad_wr_strb[50]``) are the thinnest, +1.0 ps by
release 2.0's loss, where sg_cts_r4 had +5.6. The land gate's enable gained
38.6 ps over sg_cts_r4 with no change on its path, from the new placement.

Own checks on this database
---------------------------

* The four-state check on the tree's netlist (``write_verilog`` of
  ``8_cts.odb``, ``make xcheck xcheck-fails XCHECK_NETLIST=...``): pass in
  33 s, and each of the three planted failures fails as it should.
* ``make reset-start`` and ``make function`` ran on the RTL (run
  sg_reset_r1).

Not run: global and detailed routing, extraction and sign-off timing of this
tree, gate-level simulation, and the SLVT share after the tree (2.9% after
placement).
