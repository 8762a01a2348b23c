sg_existing: release 2.0's and 2.1's layouts timed at 888.889 ps
=================================================================

Before any RTL or flow change for release 3.0, the two final databases that
run metal_r5 built at 90f99d1 were timed with 3.0's functional constraints
(commit e67e7a1: ``core_clk`` 888.889 ps, ``cfg_clk`` 1777.778 ps, budgets
unchanged in ps). Each corner ran in a session of its own with the
parasitics that sign-off extracted in metal_r5 (``SS.spef``, ``FF.spef``)
and propagated clocks. ``scripts/path_table.tcl`` writes every failing
endpoint with its worst path, and ``scripts/path_classes.py`` groups them by
the units at either end. The kit's Liberty was read as installed, where
sign-off reads a copy whose ICG hold arcs lack a ``when`` condition, so the
ICG figures may differ from sign-off's by a few ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow
     - Setup TNS, slow
     - Failing endpoints
     - Hold WNS, slow / fast
   * - release 2.0 (route_r12, rebuilt in metal_r5)
     - -44.2 ps
     - -1,974 ps
     - 153
     - +7.1 / +5.0 ps
   * - release 2.1 (metal_r5)
     - -45.3 ps
     - -2,088 ps
     - 156
     - +7.1 / +5.0 ps

The fast corner has no failing endpoint in either database (setup +78 ps),
as expected, since hold does not depend on the period.

Failing classes at the slow corner
----------------------------------

``path_classes.py`` on release 2.1's table::

  check  start unit             end unit                worst ps  count  registers
  setup  u_spad_port            spad_wr_data               -45.3     48  u_spad_port.read_ptr_copy -> spad_wr_data
  setup  flit_rsp_valid         u_wake                     -40.4      1  flit_rsp_valid -> u_wake.enable_tag
  setup  flit_req_ready         u_req_port                 -40.2     37  flit_req_ready -> u_req_port.flit_req_addr; flit_req_ready -> u_req_port.flit_req_tag
  setup  u_spad_port            spad_wr_addr               -32.6     12  u_spad_port.read_ptr -> spad_wr_addr
  setup  u_aligner              u_aligner                  -18.5      2  u_aligner.staged_shift_copy -> u_aligner.out_data
  setup  u_sequencer            u_splitter                 -17.9      7  u_sequencer.state -> u_splitter.line_high; u_sequencer.state -> u_splitter.line_low; u_sequencer.state -> u_splitter.lines_after; +1 more
  setup  flit_rsp_valid         u_icg_land                 -14.9      1  flit_rsp_valid -> u_icg_land.u_cell
  setup  flit_req_ready         u_tag_pool                 -13.9     12  flit_req_ready -> u_tag_pool.requested_map
  setup  u_aligner              u_landing                  -13.4      2  u_aligner.beat_select -> u_landing.successor_hit
  setup  u_landing              u_landing                  -10.8     31  u_landing.in_beat1 -> u_landing.successor_hit; u_landing.successor_hit -> u_landing.queue_slot; u_landing.successor_hit -> u_landing.queue_tag; +1 more
  setup  u_sequencer            u_counters                 -10.7      1  u_sequencer.state -> u_counters.group_first
  setup  u_spad_port            spad_wr_ecc                 -7.9      1  u_spad_port.read_ptr_copy -> spad_wr_ecc
  setup  u_spad_port            spad_wr_strb                -1.6      1  u_spad_port.read_ptr_copy -> spad_wr_strb
  failing endpoints: 156

Release 2.0's table differs in these classes (registers shortened)::

  setup  flit_rsp_valid         u_icg_land                 -15.9      1  flit_rsp_valid -> u_icg_land.u_cell
  setup  flit_req_ready         u_tag_pool                 -15.0     13  flit_req_ready -> u_tag_pool.requested_map
  setup  u_csr                  u_splitter                  -3.8      4  u_csr.control_enable -> u_splitter.line_high; ...
  setup  u_spad_port            spad_wr_data               -44.2     47

and has no ``u_wake`` or ``u_sequencer`` class. In release 2.1 the wake
register ``enable_tag`` takes ``flit_rsp_valid`` through two spare cells,
and the spare wiring moved the sequencer's routes.

Against the plan's expectations (architecture, section "Release 3.0"):

* the wake into the ``land`` gate's enable at the gate's clock pin reads
  -15.9 ps (2.0) and -14.9 ps (2.1), as expected (about -16);
* ``flit_rsp_valid`` into ``u_wake.enable_tag`` reads -40.4 ps on 2.1's
  layout, as expected (about -40); ``enable_land_q`` and ``beat_seen`` pass;
* ``spad_wr_ready`` into ``u_aligner.beat_select`` does not fail on either
  layout. The expected -37 ps came from route_r10, and route_r12 placed the
  port better;
* ``u_spad_port.read_ptr_copy`` to ``spad_wr_data`` reads -45.3 ps, as
  expected (about -45), and is the worst class.

Classes the plan did not name: ``flit_req_ready`` into the request port's
output registers (-41.3 ps) and into the tag pool's requested map (-15.0
ps), the scratchpad address from the single ``read_ptr`` (-32.6 ps), the
aligner's rotate path (-18.5 ps), the landing's successor lookup (-13.4 and
-10.8 ps), the sequencer state into the splitter and counters (2.1 only,
-17.9 ps) and the ``cfg_clk`` control enable into the splitter (2.0 only,
-3.8 ps).

Release 2.0's placement at 888.9 ps
-----------------------------------

Release 2.0's placed and repaired database (``7_repair.odb`` of metal_r5,
byte for byte route_r12's), timed with the flow's placement estimates and
3.0's constraints, reads +14.4 ps worst slack in ``core_clk`` (+81.5 ps in
``cfg_clk``, +56.1 ps in ``tile_clk``). The classes under +60 ps::

  u_spad_port.read_ptr_copy -> spad_wr_data                    76     14.4
  flit_req_ready -> u_req_port.flit_req_tag                     8     19.9
  flit_req_ready -> u_req_port.flit_req_addr                   48     25.6
  u_tag_table.u_bank0.u_macro/rdata_out -> u_landing.successor_hit  9  33.9
  u_rst_core.output_chain -> flit_req_valid                     1     34.5
  flit_req_ready -> u_tag_pool.requested_map                   20     35.6
  u_landing.in_beat1 -> u_landing.successor_hit                 7     36.0
  u_spad_port.read_ptr -> spad_wr_addr                         25     38.9
  u_spad_port.read_ptr_copy -> spad_wr_strb                    11     39.5
  u_spad_port.read_ptr_copy -> spad_wr_ecc                      9     46.4
  u_csr.control_enable -> u_splitter.lines_after                1     54.9
  u_landing.successor_hit -> u_landing.queue_tag                8     55.6
  tile_desc_valid -> u_desc_fifo.ready_q                        1     56.1
  u_landing.successor_hit -> u_landing.successor_hit            1     56.8
  u_landing.successor_hit -> u_landing.queue_slot               2     56.8
  spad_wr_ready -> u_aligner.beat_select                        4     57.2
  u_landing.in_beat1 -> u_landing.queue_slot                    1     58.9

Only the landing's successor lookup is a register path under +50 ps there.
The aligner's rotate path and the sequencer's paths lose more than 80 ps
between placement and sign-off, so they are clock-tree classes as much as
logic ones.

What follows for the RTL
------------------------

* The request port must take ``flit_req_ready`` off the load enables of its
  65-bit registers and off the tag pool's 256-bit map, so that the port's
  ready reaches only pointer and occupancy flops, as the scratchpad port
  already does.
* The scratchpad port needs more copies of its read pointer, for the data
  and for the address, since each copy drove 84 loads over a BUFx24 pair.
* The wake registers must take ``flit_rsp_valid`` as their last term.
* The landing's successor lookup, the aligner's rotate select and the
  sequencer's state decode need margin in the logic, since 2.0's placement
  already shows them under +60 ps or losing more than 80 ps to sign-off.
