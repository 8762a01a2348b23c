route_r2: scan, clock tree, route and GDS from a clean checkout
==============================================================

``make signoff`` ran in a clean clone of the repository. The front end
(synthesis to timing repair) ran at commit fcf857f, and the back end at commit
b6961e5. The commits between them change only the back-end scripts and two
procedures of ``flow/open.tcl`` that only back-end stages call, so the front
end's databases are those that b6961e5 builds.

Scan
----

Sixteen chains of 649 and 650 flops (10,399 on chains), stitched by location
on the repaired placement. Chain 7 starts with the 30 ``tile_clk`` flops and
chain 9 with the 106 ``cfg_clk`` flops, each behind a lockup latch. The 56
synchronizer stages went back to plain flops, and the 10 flops with an
asynchronous clear stay off the chains.

Clock tree
----------

The ``tag`` and ``spad`` gates move to the hub in the landing channel, and the
columns west and east of the landing block form two zones each. Sinks that
the tree builder hung high in a zone tree got 13 pads of their own up to a
292 ps floor. Insertion at the slow corner from the tree database, with
placement estimates of the wires:

::

   clock     region    sinks macros      min     mean      max     skew
   core_clk  req        1076      2    286.1    292.0    313.8     27.7
   core_clk  tag        1890      3    282.7    299.3    316.9     34.2
   core_clk  land       1683      4    282.8    296.6    323.6     40.8
   core_clk  spad       5581      0    282.5    305.9    328.1     45.5
   core_clk  ungated      76      0    301.2    310.4    322.5     21.3
   core_clk  all       10306      9    282.5    301.8    328.1     45.5
   cfg_clk   all         111      0    298.6    308.1    329.2     30.6
   tile_clk  all          59      0    174.1    185.7    193.2     19.1

Timing
------

Slow corner with max RC estimates, fast corner with min RC, both corners in
one session, scan_en free so that shift paths get hold repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
   * - after the tree
     - -33.5
     - -64.9
     - +133.2
     - -72.7
   * - after tree repair
     - +0.3
     - -9.2 (one endpoint)
     - +151.1
     - -4.2 (one endpoint)
   * - global route, before repair
     - -60.2
     - -6.0
     - +73.3
     - -10.5
   * - global route, after repair
     - -3.3 (15 endpoints, TNS -22.8)
     - +7.4
     - +111.1
     - +5.0

Global route finished with no overflow (21.76% of resources used, 676,922 um
of wire). Repair at global route added 237 hold buffers.

Detailed route
--------------

Twelve threads took 43 minutes and peaked at 27.6 GB. The markers after each
iteration were 25,241, 3,729, 2,508, 123, 50, 34, 31, 31, 18, 18 and 18. An
earlier run of the same database on eight threads went on to the thirtieth
iteration and still had 10, so the route now stops after the tenth. All 18
lie within 1 um of one spot on the east face of the tag table's second bank
(x = 66.1 to 66.3 um, y = 67.3 to 68.1 um): shorts and spacing on M4 to M6
between landing input nets and the VDD and VSS straps of the macro grid. The
routed database has 559,354 um of signal wire and 742,856 vias.

The route stage's last timing summary repeats the global-route figures,
because its session keeps the estimated parasitics after extraction. The
routed figures below are from the ECO stage, which reads the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Failing hold endpoints
   * - slow
     - -36.1
     - -2,199.2
     - 191
     - -21.2
     - 7
   * - fast
     - +113.4
     - 0
     - 0
     - -10.4
     - 123

These figures are from the flow's view, with scan_en free, so the hold misses
include scan-input paths that only the shift mode has. The worst setup path
starts at ``spad_wr_ready`` (470 ps of input delay) and fans out through an
OR gate and two buffers to the skid registers of the scratchpad port, where
an OA211x2 takes 185 ps under its load. Its capture clock arrives at 285.1 ps
against a mean of 320.9 ps, which costs 36 ps. Hold misses at the fast corner
are mostly scan inputs (10.4 ps worst), a landing bank's write data
(``wd_in``, 8.4 ps) and three ``cfg_clk`` register inputs of the CSR block
(under 0.2 ps).

Repair on the routed database did not run. ``repair_timing`` inside an
incremental global route stopped with RSZ-0074 (it found a route to 1 of the
118 pins of a buffered net), and without the incremental route it crashed.
The ECO stage therefore reports the routed timing and passes the database on.

Finishing
---------

Fill with the full and half-site fillers of all three flavours, then the
final database, DEF, netlist, SPEF and GDS (219.942 x 138.24 um). 65,644
placed cells, 9,229 um2 of standard cells and 7,535 um2 of macros, 57.0%
utilization.

.. image:: route_r2.png
   :width: 600

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Forced failure
   * - scan shift (``make scan-sim``)
     - 16 chains of 649 and 650, 1,300 bits each, no mismatch
     - chain 5 with one stage bypassed: 1 of 16 chains fails
   * - four-state reset (``make xcheck``)
     - no control output unknown
     - planted unknowns fail
   * - per-region clock report (``make clock-report``)
     - misses the 280 ps floor in four regions, see below
     - the report's own misses
   * - idle power (``make idle-power``)
     - full load 85.10 mW, idle 9.02 mW, 10.6% (limit 15%)
     - all four gates tied open: 79.0%, fails
   * - SLVT share (``make slvt``)
     - 8.61% of cells (limit 35%)
     - a 1% ceiling fails

Routed clock insertion, midway between early and late arrival, from the
final database and its SPEF:

::

   clock insertion at the slow corner, ps
   clock     region    sinks macros      min     mean      max     skew
   core_clk  req        1076      2    273.4    279.4    292.7     19.3
   core_clk  tag        1890      3    277.4    292.6    312.0     34.6
   core_clk  land       1683      4    264.7    282.2    309.5     44.9
   core_clk  spad       5581      0    275.6    300.9    320.8     45.2
   core_clk  ungated      76      0    306.2    318.7    329.6     23.4
   core_clk  all       10306      9    264.7    294.2    329.6     65.0
   cfg_clk   all         111      0    301.8    312.8    334.9     33.1
   tile_clk  all          59      0    157.7    171.5    179.9     22.2

   clock insertion at the fast corner, ps
   core_clk  all       10306      9    168.4    188.6    212.5     44.2
   cfg_clk   all         111      0    205.6    209.5    213.6      8.0
   tile_clk  all          59      0    109.7    115.4    121.7     12.0

The routed tree arrives about 8 ps earlier on average, and up to 18 ps earlier
at its first sinks, than the placement estimate that the tree stage balanced
to, so the floor of 280 ps is missed in four regions while the ceiling keeps
20 ps of margin.

Sign-off
--------

``signoff run signoff/huron_bge.toml`` in both modes at the slow, typical and
fast corners took 17 minutes on eight jobs. Verdict: SIGNOFF FAIL. The checks
that failed outright (gatesim, equiv, structure, crossings, macros, grid,
antenna, power, corners, parasitics) did so only because their earlier
pending rows had nothing left to cover, and those rows are removed; each of
them passes. Passing as well: size, placement, design, bench, coverage,
mutants (96.7% and 95.0%), constrained, exceptions, sdc and goals. The lock
check had no locked copy to compare in the clean clone (N/A).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - 2 of 785 outputs (``axil_wready``, ``tile_desc_ready``), 2,769 of
       9,552 register next states and 40 of 1,786 macro inputs not proved.
       16 registers are found different (``u_landing.queue_slot[1]``,
       ``queue_tag[1]``, ``u_aligner.beat_select``, ``buffer_release``), and
       946 RTL and 929 netlist registers have no partner, among them
       ``u_landing.queue_slot[63]`` and the merged reset synchronizer stage
       ``u_rst_desc_tile.output_chain[0]``. The rest follow from these.
       equiv and gatesim pass, so the difference lies between the RTL and
       synthesis as the check reads them; its cause is not yet found
   * - routing
     - 19 router markers and 6 shorts, all but one east of the tag table's
       second bank
   * - drc
     - 153 markers: 136 of M6.W.2 on the M8 straps' centre lines, 17 of
       V7.M7.EN.1
   * - lvs
     - one short, VDD to VSS through two signal nets at the router's spot
   * - ir
     - VDD 4.78% (33.4 mV), VSS 3.36%, limit 3%
   * - slack, func
     - setup -429 ps and hold -74 ps on scan-input paths between tile_clk
       and core_clk, since the scan flops' SI checks do not depend on SE
   * - slack, shift
     - setup -162 ps on ``core_rst_n`` to 503 flops under the 800 ps reset
       bound, hold -138 ps at the completion FIFO synchronizer, output hold
       -2.9 ps
   * - clocks
     - clock-pin slew 98.3 ps at the typical corner on one landing register
       (limit 60)
   * - electrical
     - slew over 320 ps on 156 pins at the slow corner (worst 430 ps at the
       fast corner)
   * - power
     - 84.6 mW on the workload (57.5 mW of it the macros' Liberty and
       stated power)

Main figures: setup slack -0.429 ns (func, slow), hold slack -0.138 ns
(shift, slow), clock latency 0.342 ns, clock skew 0.229 ns, port skew 0.135 ns,
559,354 um of wire, 742,856 vias.

After the run, the functional constraints gained crossing bounds on the two
scan paths between clocks (``scan_in`` into the tile_clk chain head, and the
tile lockup latch into the core_clk flops behind it). ``signoff run --only
slack,constrained,exceptions,sdc`` on the same layout then gave func setup
-38.3 ps at the slow corner (226 endpoints, all from ``spad_wr_ready``), func
setup met at the typical and fast corners, func hold -23.8 ps slow and -8.7 ps
fast on scan inputs, and the shift figures unchanged; constrained, exceptions
and sdc pass.

A trial of the ECO on the route_r2 database, outside the committed flow,
repaired setup by sizing and threshold swaps alone (124 cells, rebuffering
off, which avoids RSZ-0074) and hold with 4 delay buffers. The resizer's own
view then met setup and hold at both corners. Its route of the changed nets
first stopped on a pin with no access point (DRT-1231, a scan enable pin of
an untouched flop), and after that net's wires were removed it ran eight
iterations and ended with 615 markers (2,262 after the first), mostly shorts
and spacing on M2 and M3. The script found no wires to remove on the nets of
the resized and new cells, so old wires were probably left under them. The
trial is not part of the flow.

Next steps
----------

* Balance the tree to the routed arrival: aim about 10 ps later, or correct
  the estimate, and pad the scratchpad skid registers to the mean.
* Add a shift-mode pass to repair, for the reset fan-out and the shift hold
  paths, and find a repair that runs on the routed database.
* Clear the router's spot east of the tag table's second bank, and give the
  M5 to M8 via stacks a cut pitch and size that M6 and M7 accept.
* Widen or add M8 and M9 straps for the drop, and find the cause of the
  rtl check's unmatched points.
