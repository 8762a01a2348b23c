sg_place_r1: release 3.0's first trial at 888.889 ps
====================================================

The first trial took the RTL with release 2.1 folded in and the flow of
release 2.0 unchanged but for the clocks (commit e67e7a1: synthesis at 889
ps, ``constraints/func.sdc`` at 888.889 ps), through synthesis, placement,
scan stitching and the clock tree on four threads. It is the baseline for the
RTL restaging and the tree changes that follow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 101 s
     - 61,869 cells, 15,328 um2 with the macros (release 2.1's patched RTL:
       61,860)
   * - global placement
     - 367 s
     - density 0.6, timing and routability driven
   * - repair
     - 77 s
     - 67,064 cells (L 29.8%, R 62.3%, SL 7.9%), 56% utilization
   * - scan stitching
     - 45 s
     - 10,451 flops on 16 chains of 653 and 654
   * - clock tree
     - 711 s
     - stopped by its own window check: 2 ``core_clk`` sinks predicted
       at 340.4 ps

Placement
---------

``repair_timing.rpt``, with ideal clocks and the placement estimate::

  core_clk   WNS      1.3 ps  TNS        0.0 ps  failing endpoints 0
  cfg_clk    WNS     94.6 ps  TNS        0.0 ps  failing endpoints 0
  tile_clk   WNS     61.7 ps  TNS        0.0 ps  failing endpoints 0

  endpoints within 50 ps, by units
    u_spad_port -> spad_wr_data              65  worst      1.3  TNS        0.0
    flit_rsp_valid -> u_wake                  1  worst     18.3  TNS        0.0
    flit_req_ready -> u_req_port             28  worst     35.3  TNS        0.0
    u_spad_port -> spad_wr_strb               3  worst     37.0  TNS        0.0
    u_spad_port -> spad_wr_ecc                1  worst     38.1  TNS        0.0
    u_csr -> u_splitter                       1  worst     49.4  TNS        0.0

Every ``core_clk`` register path but one is at +50 ps or more. The nearest
are the landing's successor lookup from the tag table macro (+50.4 ps) and
from ``line_stray`` (+51.3 ps), which release 2.0 saw lose about 45 ps
between placement and sign-off (run sg_existing). The ``cfg_clk`` control
enable into the splitter reads +49.4 ps. The port classes are those that
sg_existing found failing on release 2.x's layouts: the scratchpad outputs
and ``flit_req_ready`` into the request port's registers, and the wake
registers (+18.3 ps) whose last term is not ``flit_rsp_valid``.

Clock tree
----------

The tree stage predicts the sinks' arrival on a global route of the tree. The
land region's south-west zone, with 1,403 sinks, came out at 318.3 to 342.5
ps before any pad, above the window and 40 to 100 ps later than the other land
zones::

  before balance core_clk clk_land_zone_southwest_net9945    sinks  1403  predicted min  318.3 mean  328.2 max  342.5 ps
  before balance core_clk clk_land_zone_northeast_net9946    sinks    41  predicted min  280.0 mean  282.6 max  304.0 ps
  before balance core_clk clk_land_zone_northwest_net9947    sinks   226  predicted min  281.5 mean  285.5 max  301.6 ps

After balance, the floor and the repair, the stage's own check stopped it::

  slow   core_clk   10461    297.7    315.1    340.4     42.6        2
  MISS core_clk: 2 sinks predicted outside 295.0 to 340.0 ps
  after tree repair  slow  setup WNS     2.7 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  fast  hold  WNS     5.0 ps  TNS       0.0 ps  failing endpoints 0

The tree stage's database before its repair (``8_cts_tree.odb``), timed by
``scripts/class_slack.tcl`` with propagated clocks and the placement estimate,
gives the classes that the plan judges after the tree::

  wake: flit_rsp_valid -> land gate           -51.1
  wake: flit_rsp_valid -> u_wake              -47.4
  port out: spad_wr_*                         -19.8
  port in: flit_req_ready                     -10.7
  register: cfg_clk to core_clk               -23.7

What the same classes lost between the tree stage and sign-off in release
2.0 was read from route_r12's stage databases (rebuilt byte for byte in
metal_r5), all timed at 888.9 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree repair (ps)
     - Routed (ps)
     - Signed off (ps)
     - Change, tree to sign-off (ps)
   * - wake, ``flit_rsp_valid`` to the land gate
     - -40.9
     - -13.5
     - -15.9
     - +25.0
   * - wake, ``flit_rsp_valid`` to ``u_wake``
     - +19.6
     - +36.6
     - +35.5
     - +15.9
   * - ``flit_req_ready`` in
     - -31.7
     - -74.0
     - -41.3
     - -9.6
   * - ``spad_wr_ready`` in
     - +7.1
     - +8.5
     - +7.1
     - 0.0
   * - ``spad_wr_*`` out
     - +2.7
     - -45.8
     - -44.2
     - -46.9
   * - ``cfg_clk`` to ``core_clk`` registers
     - +1.3
     - -8.6
     - -3.8
     - -5.1
   * - ``core_clk`` registers
     - -22.8
     - -30.1
     - -18.5
     - +4.3

The scratchpad outputs lose most, 47 ps, all of it in routing. A class is
taken to hold its margin after the tree when its slack there plus release
2.0's change is at least zero.

Causes and what follows
-----------------------

* The land region's south-west zone is one driver's tree over 1,403 sinks,
  whose depth puts it above the window. The tree stage now halves any zone of
  more than 1,000 sinks across its longer side (``split_zone`` in
  ``flow/cts.tcl``).
* The land gate's clock pin sees the edge about 200 ps before the region's
  sinks. Pads that every land zone carries ahead of its driver now move ahead
  of the gate, which clocks the gate later by as much (``LAND GATE TRUNK``).
* The scratchpad outputs, ``flit_req_ready`` and the wake registers are RTL
  classes (run sg_existing), restaged next.
* Placement cannot see the gate's early clock, so the repair stage now holds
  the path from ``flit_rsp_valid`` to the land gate to 140 ps after its input
  delay, a bound that lives only in that stage.
