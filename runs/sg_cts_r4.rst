sg_cts_r4: the tree stage repairs to release 2.0's loss
=======================================================

The tree stage alone ran again on sg_place_r3's stitched database, with its
setup repair working every path to a 47 ps margin, the 47 ps that the
scratchpad outputs lost between the tree and sign-off in release 2.0 (run
sg_place_r1). RTL, placement and every other setting are sg_place_r3's
(commit d2b5cb8, with the margin in ``flow/cts.tcl``). Four threads, 1,091 s.

::

  corner clock      sinks      min     mean      max     skew  outside
  slow   core_clk   10663    301.0    316.2    334.7     33.7        0
  slow   cfg_clk      111    301.9    306.6    311.1      9.2        0
  slow   tile_clk      61    285.1    291.7    324.0     38.9        0
  fast   core_clk   10663    182.5    198.7    231.6     49.1        0
  fast   cfg_clk      111    190.1    208.6    212.8     22.7        0
  fast   tile_clk      61    187.5    193.8    216.2     28.6        0
  zone pads 78, 0 removed by the trim, 0 ahead of the land gate, 0 macros lifted, floor pads 533 at 2697 sinks
  after tree repair  slow  setup WNS    -6.3 ps  TNS      -6.3 ps  failing endpoints 1
  after tree repair  slow  hold  WNS     5.8 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  fast  hold  WNS     5.0 ps  TNS       0.0 ps  failing endpoints 0

The one failing endpoint is the land gate's enable, whose repair cannot
reach the margin (RSZ-0062, twice). Design area went from 17,213 to 17,223
um2 (58% utilization in both).

.. list-table::
   :header-rows: 1

   * - Class
     - sg_place_r3 (ps)
     - sg_cts_r4 (ps)
     - Release 2.0, tree to sign-off (ps)
     - sg_cts_r4 with 2.0's change (ps)
   * - wake, ``flit_rsp_valid`` to the land gate
     - -10.0
     - -10.3
     - +25.0
     - +14.7
   * - wake, ``flit_rsp_valid`` to ``u_wake.enable_tag``
     - +32.9
     - +74.2
     - +15.9
     - +90.1
   * - ``flit_req_ready`` in
     - +108.5
     - +108.2
     - -9.6
     - +98.6
   * - ``spad_wr_ready`` in
     - +8.5
     - +44.9
     - 0.0
     - +44.9
   * - ``spad_wr_*`` out
     - +26.4
     - +52.5
     - -46.9
     - +5.6
   * - ``flit_*`` out
     - +80.3
     - +80.5
     - +2.5
     - +83.0
   * - gate enables from the wake registers
     - +275.6
     - +275.6
     - +38.3
     - +313.9
   * - ``core_clk`` registers
     - +5.0
     - +49.5
     - +4.3
     - +53.8
   * - ``cfg_clk`` to ``core_clk`` registers
     - +34.5
     - +64.6
     - -5.1
     - +59.5

Every class now holds the margin that release 2.0 lost or kept between the
tree and sign-off, and every ``core_clk`` and ``cfg_clk`` sink, macros
included, is predicted inside 280 to 350 ps. The thinnest are the
scratchpad outputs (+5.6 ps by 2.0's loss) and the wake into the land gate,
which is -10.3 ps on the tree's estimate and positive only with the +25 ps
that the same class gained in routing in release 2.0. Both are estimates on
the placement's wires and release 2.0's changes, and are judged again after
routing.

Not run: global and detailed routing, extraction and sign-off timing of this
tree. The tree's SLVT share was not counted (4.1% after placement).
