sg_place_r3: every restaged unit, placement at +51.3 ps
=======================================================

The third trial took commit d2b5cb8: the request side, wake and register
paths of sg_place_r2, the scratchpad port with 39 copies of its read pointer
and the aligner with its ready as the last term of the stall and its rotate
select in one-hot base-4 digits (specification, section Release 3.0), the
repair at placement to a 50 ps margin on every path, the tree stage that
moves land pads ahead of the gate one at a time and settles after its last
prediction. Every stage ran on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 104 s
     - 58,927 cells, 15,285 um2 with the macros (sg_place_r1: 61,869 and
       15,328 um2)
   * - global placement
     - 408 s
     - density 0.6, timing and routability driven, 2.x's outline and pins
   * - repair
     - 82 s
     - 64,047 cells (L 31.8%, R 64.2%, SL 4.1%)
   * - scan stitching
     - 45 s
     - 10,651 flops on 16 chains of 665 and 666
   * - clock tree
     - 1,123 s
     - every sink inside the stage's band; 58% utilization

Placement
---------

``repair_timing.rpt``, ideal clocks and the placement estimate::

  core_clk   WNS     51.3 ps  TNS        0.0 ps  failing endpoints 0
  cfg_clk    WNS    183.7 ps  TNS        0.0 ps  failing endpoints 0
  tile_clk   WNS     52.4 ps  TNS        0.0 ps  failing endpoints 0
  land_wake  WNS     33.4 ps  TNS        0.0 ps  failing endpoints 0

  endpoints within 50 ps, by units
    flit_rsp_valid -> u_icg_land              1  worst     33.4  TNS        0.0

Every ``core_clk`` path, ports included, has at least +51.3 ps, which meets
the trial's figure of +50 ps for register paths at placement, and ``cfg_clk``
and ``tile_clk`` are positive. The ``land_wake`` line is the flow-only bound
on the wake into the land gate, met with 33.4 ps to spare within the
repair's 50 ps margin.

Clock tree
----------

::

  corner clock      sinks      min     mean      max     skew  outside
  slow   core_clk   10663    299.4    316.0    331.9     32.4        0
  slow   cfg_clk      111    302.4    306.9    311.0      8.6        0
  slow   tile_clk      61    284.7    291.3    323.6     38.9        0
  fast   core_clk   10663    182.4    198.6    233.2     50.7        0
  fast   cfg_clk      111    190.1    208.8    213.1     23.0        0
  fast   tile_clk      61    187.3    193.6    215.9     28.6        0
  zone pads 78, 0 removed by the trim, 0 ahead of the land gate, 0 macros lifted, floor pads 493 at 2570 sinks
  after tree repair  slow  setup WNS    -6.3 ps  TNS      -6.3 ps  failing endpoints 1
  after tree repair  slow  hold  WNS     5.8 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  fast  hold  WNS     5.0 ps  TNS       0.0 ps  failing endpoints 0

Every ``core_clk`` and ``cfg_clk`` sink, macros included, is predicted
inside 280 to 350 ps, and inside the stage's own 295 to 340 ps. No pad moved
ahead of the land gate, since the land region's north-west zone carried no
pad after the balance (shift 24.9 ps, rounded down).

The classes after the tree, from ``scripts/class_slack.tcl`` on
``8_cts.odb`` with propagated clocks and the placement estimate, against
what the same classes did between the tree and sign-off in release 2.0
(route_r12, run sg_place_r1):

.. list-table::
   :header-rows: 1

   * - Class
     - sg_place_r3 after the tree (ps)
     - Release 2.0, tree to sign-off (ps)
     - Sum (ps)
   * - wake, ``flit_rsp_valid`` to the land gate
     - -10.0
     - +25.0
     - +15.0
   * - wake, ``flit_rsp_valid`` to ``u_wake.enable_tag``
     - +32.9
     - +15.9
     - +48.8
   * - ``flit_req_ready`` in
     - +108.5
     - -9.6
     - +98.9
   * - ``spad_wr_ready`` in (``read_ptr_copy[34]``)
     - +8.5
     - 0.0
     - +8.5
   * - ``spad_wr_*`` out (``read_ptr_copy[25]`` to ``spad_wr_data[404]``)
     - +26.4
     - -46.9
     - **-20.5**
   * - ``flit_*`` out
     - +80.3
     - +2.5
     - +82.8
   * - gate enables from the wake registers (tag, the least)
     - +275.6
     - +38.3
     - +313.9
   * - ``core_clk`` registers
     - +5.0
     - +4.3
     - +9.3
   * - ``cfg_clk`` to ``core_clk`` registers
     - +34.5
     - -5.1
     - +29.4

Every class holds its margin but the scratchpad outputs, which end at
-20.5 ps by release 2.0's loss. The tree stage's repair works to zero slack
only, so it left them at +26.4 ps. The ``core_clk`` register figure (+5.0
ps, ``u_sequencer.stop_contexts`` into the tag pool's outstanding map) has
little margin on the tree's estimate.

Next
----

The tree stage's repair now works every path to the 47 ps that the
scratchpad outputs lost in release 2.0 (run sg_cts_r4, on this placement).
The scan chains hold 10,651 flops in chains of 665 and 666, where 2.x had
653 and 654, since the pointer and select copies are flops.
