sg_cts_t1 to t4: the tree stage on sg_place_r1's placement
==========================================================

Four runs of the tree stage alone (``make cts`` into a build folder of its
own) on sg_place_r1's stitched database, each judging one change to
``flow/cts.tcl``. The RTL and the placement are sg_place_r1's, so the port
and wake classes below still carry release 2.x's RTL. Each stage ran on four
threads, in 12 to 14 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk sinks, slow (ps)
     - Stage check
     - After the tree repair, slow setup / fast hold (ps)
   * - sg_place_r1
     - none
     - 297.7 to 340.4
     - 2 sinks over 340
     - +2.7 / +5.0
   * - t1
     - zones over 1,000 sinks halved; pads common to the land zones moved
       ahead of the land gate
     - 298.3 to 343.0
     - 1 sink over 340 (the landing macro ``u_bank1_lo``)
     - +0.1 / -5.1
   * - t2
     - and a macro predicted over the band fed one stage higher
     - 274.1 to 338.9
     - 1 sink under 295 (the same macro, 69 ps earlier)
     - +0.1 / -5.1
   * - t3
     - and a floor pass after that lift
     - 287.0 to 338.9
     - 39 landing input registers under 295
     - +0.1 / +5.0
   * - t4
     - and floor passes after the last prediction
     - 298.2 to 338.9 (skew 40.6)
     - passed
     - +0.1 / +5.0

Splitting the land region's south-west zone (1,403 sinks) into two of 701
and 703 brought it from 318.3 to 342.5 ps before balance to 310.7 to 322.2
and 299.9 to 325.8 ps. The balance then gave every land zone at least one
pad, and t1 moved one pad from ahead of each land zone driver to ahead of
the land gate (``land gate trunk: 1 pads moved ahead of the gate``). On the
tree stage's database before its repair, the wake into the land gate went
from -51.1 ps (sg_place_r1) to -17.2 ps.

The moved pad left every land zone about 10 ps later than before, since the
pad ahead of the gate drives the gate's clock pin where the ones it replaced
drove a zone driver. The landing macro ``u_bank1_lo``, fed from a leaf net of
the south-west zone, came out at 343.0 ps. Feeding it one stage higher (t2)
saved 69 ps, so a floor pass now follows the lift and pads it back to 299.0
ps (t3). The last prediction of t3 then put 39 landing input registers
(``u_landing.in_data``) at 287 to 290 ps, which the prediction before had
inside the band. A global route of the tree moves single zones by up to
12 ps, so t4 runs the floor after the last prediction too, twice at most,
each pass with its hold repair.

t4's ``8_cts.odb``, timed by ``scripts/class_slack.tcl`` with propagated
clocks and the placement estimate, against route_r12's tree stage (both at
888.9 ps, both with release 2.x's wake and port RTL)::

  class                                    route_r12   t4
  wake: flit_rsp_valid -> land gate            -40.9    +6.2
  wake: flit_rsp_valid -> u_wake               +19.6    +0.4
  port in: flit_req_ready                      -31.7   +13.0
  port out: spad_wr_*                           +2.7    +2.9
  port in: spad_wr_ready                        +7.1   +11.7
  register: core_clk                           -22.8   +12.0
  register: cfg_clk to core_clk                 +1.3    +1.7

The wake into the land gate gains 47 ps over route_r12's tree, most of it
from the pad ahead of the gate. The tree changes go into the next trial with
the restaged RTL.
