sg_place_r2: restaged request port and wake, the new tree stage
================================================================

The second trial took commit 9c8b733: the request port and tag pool restaged
so that ``flit_req_ready`` reaches 11 flops, the wake registers with
``flit_rsp_valid`` as their last term and the register paths of the landing,
sequencer, splitter, counters, tag table and CSR restaged (specification,
section Release 3.0), the repair stage's flow-only bound on the wake into the
land gate, and the tree stage of run sg_cts_t1's t4. The scratchpad port and
aligner were still release 2.1's. Synthesis, placement and the tree ran on
four threads.

Placement
---------

``repair_timing.rpt``::

  core_clk   WNS     -2.5 ps  TNS       -2.5 ps  failing endpoints 1
  cfg_clk    WNS    234.0 ps  TNS        0.0 ps  failing endpoints 0
  tile_clk   WNS     56.9 ps  TNS        0.0 ps  failing endpoints 0

  endpoints within 50 ps, by units
    flit_rsp_valid -> u_icg_land              1  worst     -2.5  TNS       -2.5
    u_spad_port -> spad_wr_data              76  worst      0.6  TNS        0.0
    u_sequencer -> u_splitter                 1  worst     21.9  TNS        0.0
    u_aligner -> u_landing                  113  worst     22.0  TNS        0.0
    u_spad_port -> spad_wr_addr              14  worst     37.5  TNS        0.0
    u_spad_port -> spad_wr_ecc                1  worst     48.1  TNS        0.0

  cells 66467  (L 30.1%, R 65.1%, SL 4.7%)

The ``flit_req_ready`` classes are gone (+101 ps on the review's tree of the
same RTL). The -2.5 ps line is the flow-only bound on ``flit_rsp_valid`` to
the land gate, which the repair missed by a few ps (RSZ-0062). Two register
classes came out under +50 ps: ``u_aligner`` into ``u_landing`` (+22.0 ps,
113 endpoints) and the sequencer into the splitter (+21.9 ps), although the
same RTL had them at +64.3 ps and above in the restaging runs. The repair
works only to zero slack, so paths that it leaves alone move by 40 to 50 ps
from one placement to the next.

Clock tree
----------

The stage moved two pads of every land zone ahead of the land gate. The land
zones came 5 to 26 ps later at the next prediction (north-east from 309.3 to
316.9 ps to 335.4 to 344.2 ps, channel from 324.5 to 333.2 ps to 334.4 to
342.7 ps), and the floor pass after the last prediction put 12 landing input
registers at 345 ps on the prediction that followed::

  slow   core_clk   10484    298.6    318.2    345.6     47.0       15
  zone pads 92, 3 removed by the trim, 2 ahead of the land gate, 3 macros lifted, floor pads 225 at 804 sinks
  MISS core_clk: 15 sinks predicted outside 295.0 to 340.0 ps
  after tree repair  slow  setup WNS     0.5 ps  TNS       0.0 ps  failing endpoints 0
  after tree repair  slow  hold  WNS     5.0 ps  TNS       0.0 ps  failing endpoints 0

Every sink lay inside the requirement's 280 to 350 ps, but 15 lay over the
stage's own 340 ps stop, which keeps room for the prediction's error.

Causes and fixes
----------------

* A pad moved ahead of the land gate leaves the gate to drive the zone
  drivers without their pads, so every land zone comes later, not as before.
  The stage now moves one pad at a time, predicts, and takes the move back
  when a land zone's latest sink goes over the band (design review DR-45).
* A single floor pass after the last prediction overshoots where the global
  route moves a zone by 15 ps or more. The stage now settles with a floor
  pass and a ceiling pass, which takes floor pads off nets predicted over
  337 ps, three passes at most (DR-46).
* The repair now works every path to a 50 ps setup margin at placement, and
  the wake bound has a path group of its own in the report (DR-48).
* The scratchpad port and aligner are restaged for the next trial.
