cts_t1: clock tree, shift hold and global route trial
=====================================================

A clone of commit 4fa15b8 with the new clock tree, repair and shift-mode
scripts copied in, on route_r2's synthesized netlist (the RTL before the
scratchpad port and naming changes) and an early variant of the new grid (v2
of grid_g1). It ran from floorplan to global route on four threads, to judge
the tree and the shift repair before the full run.

Clock tree
----------

The first two tree builds came out 30 to 50 ps later than route_r2's at every
zone, with the latest zone at 421 ps (late arrival, slow corner) and the
balance target pushed to 371 ps. A ``req`` register's clock path showed the
cause: the gate's output net carried 22.5 fF against 3.0 fF in route_r2.

::

   route_r2   u_icg_req.u_cell/GCLK  fanout 2   3.02 fF   98.2 ps
   cts_t1     u_icg_req.u_cell/GCLK  fanout 2  22.55 fF  118.4 ps

The new rule that puts a small zone's driver beside its sinks counted a zone
tree's two to three top buffers as sinks, so it moved the drivers of most
zones away from their gate. The rule now applies only to a zone without a
tree. The first build also used a lower clock wire resistance; since both
builds had the fault, the resistance went back to M5's and the aim carries the
measured offset instead.

With the fix, the zones after balancing lie at 319 to 361 ps late arrival,
against an aim of 339 ps (323 ps midway), and 15 sinks got floor pads. The
tile_clk zones, now built to the same aim, lie at 351 and 360 ps.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - after the tree
     - -58.8 (623)
     - -84.2
     - -83.2
   * - after tree repair
     - +0.2
     - -21.5 (1)
     - -14.2 (1)
   * - global route
     - -57.5 (542)
     - -18.6
     - -24.9
   * - global route repair
     - -0.1 (3)
     - -21.3 (1)
     - -15.5 (1)

The one hold miss left is ``flit_rsp_valid`` to ``u_wake.beat_seen``, which
sits on the ungated branch about 29 ps after the port's reference register;
the repair reports it as out of reach within its margin (RSZ-0064). Global
route ended with no overflow (21.71% of resources).

The shift-mode stage found 233 hold misses at the fast corner, worst -61.3 ps,
nearly all from ports that the tester drives with no minimum delay into
registers and macros: ``tile_desc_data`` to both descriptor FIFO macros (126),
``axil_wdata`` and ``axil_awaddr`` to the CSR registers (31). It inserted 628
hold buffers and left none.

Clock estimate against routing
------------------------------

Mean ``core_clk`` late arrival at the slow corner, on route_r2 and on this
trial:

.. list-table::
   :header-rows: 1

   * - Database
     - Placement estimate (ps)
     - Global route (ps)
     - Extracted (ps)
   * - route_r2
     - 330.5
     - 342.5
     - 322.5
   * - cts_t1
     - 340.7
     - 353.3
     - not routed

The global-route view reads about 12 ps later than the placement estimate, and
the extracted tree 8 ps earlier, so timing at global route is pessimistic on
clock arrival by about 20 ps.
