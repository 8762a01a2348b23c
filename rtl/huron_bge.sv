// Huron-BGE bulk get engine of one scale-up port.
module huron_bge #(
  parameter int CONTEXTS = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         tile_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tile_rst_n,

  // TEST
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,         // used by the inserted scan flops
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // FLIT LAYER
  output logic         flit_req_valid,
  input  logic         flit_req_ready,
  output logic [7:0]   flit_req_tag,
  output logic [56:0]  flit_req_addr,
  input  logic         flit_rsp_valid,
  input  logic [7:0]   flit_rsp_tag,
  input  logic [511:0] flit_rsp_data,
  output logic         flit_rsp_credit,

  // SCRATCHPAD
  output logic         spad_wr_valid,
  input  logic         spad_wr_ready,
  output logic [25:0]  spad_wr_addr,
  output logic [511:0] spad_wr_data,
  output logic [63:0]  spad_wr_strb,
  output logic [63:0]  spad_wr_ecc,

  // TILE
  input  logic         tile_desc_valid,
  output logic         tile_desc_ready,
  input  logic [127:0] tile_desc_data,
  output logic         tile_cpl_valid,
  input  logic         tile_cpl_ready,
  output logic [7:0]   tile_cpl_counter,

  // AXI4-LITE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCK ROOTS

  logic core_clk_free;                  // ungated branch
  logic cfg_clk_root;
  logic tile_clk_root;

  bge_clk_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk_free)
  );

  bge_clk_mux u_cfg_clk_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk_root)
  );

  bge_clk_mux u_tile_clk_mux (
    .clk0    (tile_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (tile_clk_root)
  );

  // RESET SYNCHRONIZERS
  // Both halves of each two-clock FIFO take the AND of the core and tile resets, so
  // that either reset clears both pointers. The two FIFOs share one synchronizer in
  // each clock.

  logic fifo_rst_in_n;
  logic core_rst_sync_n;
  logic core_rst_early_n;               // one edge ahead of core_rst_sync_n, for the gate enables
  logic cfg_rst_sync_n;
  logic tile_rst_core_n;                // tile reset seen on core_clk
  logic fifo_tile_rst_n;
  logic fifo_core_rst_n;

  assign fifo_rst_in_n = core_rst_n & tile_rst_n;

  bge_rst_sync u_rst_core (
    .clk         (core_clk_free),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n),
    .rst_early_n (core_rst_early_n)
  );

  bge_rst_sync u_rst_cfg (
    .clk         (cfg_clk_root),
    .rst_in_n    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_sync_n),
    .rst_early_n ()
  );

  bge_rst_sync u_rst_tile_core (
    .clk         (core_clk_free),
    .rst_in_n    (tile_rst_n),
    .test_mode   (test_mode),
    .rst_n       (tile_rst_core_n),
    .rst_early_n ()
  );

  bge_rst_sync u_rst_fifo_tile (
    .clk         (tile_clk_root),
    .rst_in_n    (fifo_rst_in_n),
    .test_mode   (test_mode),
    .rst_n       (fifo_tile_rst_n),
    .rst_early_n ()
  );

  bge_rst_sync u_rst_fifo_core (
    .clk         (core_clk_free),
    .rst_in_n    (fifo_rst_in_n),
    .test_mode   (test_mode),
    .rst_n       (fifo_core_rst_n),
    .rst_early_n ()
  );

  // REGIONAL CLOCK GATES

  logic enable_req;
  logic enable_tag;
  logic enable_land;
  logic enable_spad;
  logic clk_req;
  logic clk_tag;
  logic clk_land;
  logic clk_spad;

  bge_icg u_icg_req (
    .clk         (core_clk_free),
    .enable      (enable_req),
    .test_enable (test_mode),
    .gated_clk   (clk_req)
  );

  bge_icg u_icg_tag (
    .clk         (core_clk_free),
    .enable      (enable_tag),
    .test_enable (test_mode),
    .gated_clk   (clk_tag)
  );

  bge_icg u_icg_land (
    .clk         (core_clk_free),
    .enable      (enable_land),
    .test_enable (test_mode),
    .gated_clk   (clk_land)
  );

  bge_icg u_icg_spad (
    .clk         (core_clk_free),
    .enable      (enable_spad),
    .test_enable (test_mode),
    .gated_clk   (clk_spad)
  );

  // CONTROL SIGNALS

  logic control_enable;
  logic [15:0] drain_cycles;
  logic sweep_start;
  logic sweep_active;
  logic sequence_wake;
  logic core_accept;
  logic core_ready;
  logic events_enable;
  logic stop_contexts;
  logic stop_wake;
  logic credit_start;
  logic credit_wake;
  logic issue_ready;
  logic recover_issue;
  logic draining;
  logic recovering;
  logic outstanding;

  // REQUEST PATH

  logic desc_not_empty;
  logic cnt_valid;
  logic cnt_ready;
  logic [7:0] cnt_counter;
  logic [17:0] cnt_lines;
  logic cnt_zero_len;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic alloc_valid;
  logic [7:0] alloc_tag;
  logic alloc_take;
  logic tt_wr_valid;
  logic [7:0] tt_wr_tag;
  logic [63:0] tt_wr_entry;
  logic req_valid;
  logic req_ready;
  logic [7:0] req_tag;
  logic [56:0] req_addr;
  logic splitter_busy;
  logic line_issued;

  bge_desc_fifo u_desc_fifo (
    .tile_clk        (tile_clk_root),
    .tile_rst_n      (fifo_tile_rst_n),
    .tile_desc_valid (tile_desc_valid),
    .tile_desc_ready (tile_desc_ready),
    .tile_desc_data  (tile_desc_data),
    .core_clk_free   (core_clk_free),
    .core_clk        (clk_req),
    .core_rst_n      (fifo_core_rst_n),
    .core_accept     (core_accept),
    .not_empty       (desc_not_empty),
    .cnt_valid       (cnt_valid),
    .cnt_ready       (cnt_ready),
    .cnt_counter     (cnt_counter),
    .cnt_lines       (cnt_lines),
    .cnt_zero_len    (cnt_zero_len),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data)
  );

  bge_splitter #(
    .CONTEXTS (CONTEXTS)
  ) u_splitter (
    .clk          (clk_req),
    .rst_n        (core_rst_sync_n),
    .issue_enable (issue_ready & control_enable),
    .abort        (stop_contexts),
    .abort_issue  (recover_issue),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .tag_valid    (alloc_valid),
    .tag_id       (alloc_tag),
    .tag_take     (alloc_take),
    .tt_wr_valid  (tt_wr_valid),
    .tt_wr_tag    (tt_wr_tag),
    .tt_wr_entry  (tt_wr_entry),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .busy         (splitter_busy),
    .line_issued  (line_issued)
  );

  bge_req_port u_req_port (
    .clk            (clk_req),
    .rst_n          (core_rst_sync_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .flit_req_valid (flit_req_valid),
    .flit_req_ready (flit_req_ready),
    .flit_req_tag   (flit_req_tag),
    .flit_req_addr  (flit_req_addr)
  );

  // TAGS

  logic [7:0] query_tag;
  logic query_valid;
  logic query_outstanding;
  logic free_valid;
  logic [7:0] free_tag;
  logic tags_outstanding;
  logic rd_valid;
  logic [7:0] rd_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rd_entry;                // bit 63 is always 0
  /* verilator lint_on UNUSEDSIGNAL */

  bge_tag_pool u_tag_pool (
    .clk               (clk_tag),
    .rst_n             (core_rst_sync_n),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_take        (alloc_take),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .issue_valid       (flit_req_valid & flit_req_ready),
    .issue_tag         (flit_req_tag),
    .query_tag         (query_tag),
    .query_valid       (query_valid),
    .query_outstanding (query_outstanding),
    .outstanding       (tags_outstanding)
  );

  bge_tag_table u_tag_table (
    .clk      (clk_tag),
    .rst_n    (core_rst_sync_n),
    .wr_valid (tt_wr_valid),
    .wr_tag   (tt_wr_tag),
    .wr_entry (tt_wr_entry),
    .rd_valid (rd_valid),
    .rd_tag   (rd_tag),
    .rd_entry (rd_entry)
  );

  // RESPONSE PATH

  logic line_read_valid;
  logic line_read_buffer;
  logic line_read_continue;
  logic [1:0] bank0_capture;
  logic [1:0] bank1_capture;
  logic [511:0] bank0_rdata;
  logic [511:0] bank1_rdata;
  logic buffer_release;
  logic land_busy;
  logic land_wake_spad;
  logic line_landed;
  logic stray;
  logic aligned_valid;
  logic aligned_ready_next;
  logic [25:0] aligned_addr;
  logic [511:0] aligned_data;
  logic [63:0] aligned_strb;
  logic [7:0] aligned_counter;
  logic [1:0] aligned_lines;
  logic aligner_busy;
  logic [63:0] aligned_ecc;
  logic dec_valid;
  logic [7:0] dec_counter;
  logic [1:0] dec_count;
  logic write_done;
  logic spad_busy;

  bge_landing u_landing (
    .clk                (clk_land),
    .rst_n              (core_rst_sync_n),
    .flit_rsp_valid     (flit_rsp_valid),
    .flit_rsp_tag       (flit_rsp_tag),
    .flit_rsp_data      (flit_rsp_data),
    .flit_rsp_credit    (flit_rsp_credit),
    .credit_start       (credit_start),
    .query_tag          (query_tag),
    .query_valid        (query_valid),
    .query_outstanding  (query_outstanding),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .rd_valid           (rd_valid),
    .rd_tag             (rd_tag),
    .rd_entry           (rd_entry[62:54]),
    .line_read_valid    (line_read_valid),
    .line_read_buffer   (line_read_buffer),
    .line_read_continue (line_read_continue),
    .bank0_capture      (bank0_capture),
    .bank1_capture      (bank1_capture),
    .bank0_rdata        (bank0_rdata),
    .bank1_rdata        (bank1_rdata),
    .buffer_release     (buffer_release),
    .land_busy          (land_busy),
    .land_wake_spad     (land_wake_spad),
    .line_landed        (line_landed),
    .stray              (stray)
  );

  bge_aligner u_aligner (
    .clk                (clk_spad),
    .rst_n              (core_rst_sync_n),
    .line_read_valid    (line_read_valid),
    .line_read_buffer   (line_read_buffer),
    .line_read_continue (line_read_continue),
    .rd_entry           (rd_entry[53:0]),
    .bank0_capture      (bank0_capture),
    .bank1_capture      (bank1_capture),
    .bank0_rdata        (bank0_rdata),
    .bank1_rdata        (bank1_rdata),
    .buffer_release     (buffer_release),
    .out_valid          (aligned_valid),
    .out_ready_next     (aligned_ready_next),
    .out_addr           (aligned_addr),
    .out_data           (aligned_data),
    .out_strb           (aligned_strb),
    .out_counter        (aligned_counter),
    .out_lines          (aligned_lines),
    .busy               (aligner_busy)
  );

  bge_ecc u_ecc (
    .data (aligned_data),
    .ecc  (aligned_ecc)
  );

  bge_spad_port u_spad_port (
    .clk           (clk_spad),
    .rst_n         (core_rst_sync_n),
    .in_valid      (aligned_valid),
    .in_ready_next (aligned_ready_next),
    .in_addr       (aligned_addr),
    .in_data       (aligned_data),
    .in_strb       (aligned_strb),
    .in_ecc        (aligned_ecc),
    .in_counter    (aligned_counter),
    .in_lines      (aligned_lines),
    .spad_wr_valid (spad_wr_valid),
    .spad_wr_ready (spad_wr_ready),
    .spad_wr_addr  (spad_wr_addr),
    .spad_wr_data  (spad_wr_data),
    .spad_wr_strb  (spad_wr_strb),
    .spad_wr_ecc   (spad_wr_ecc),
    .dec_valid     (dec_valid),
    .dec_counter   (dec_counter),
    .dec_count     (dec_count),
    .write_done    (write_done),
    .aligner_busy  (aligner_busy),
    .spad_busy     (spad_busy)
  );

  // COUNTERS AND EVENTS

  logic ctr_req_valid;
  logic ctr_req_ready;
  logic ctr_req_write;
  logic [7:0] ctr_req_counter;
  logic [31:0] ctr_req_wdata;
  logic ctr_rsp_valid;
  logic [31:0] ctr_rsp_rdata;
  logic evt_valid;
  logic evt_ready;
  logic [7:0] evt_counter;
  logic pending_any;
  logic counters_busy;
  logic underflow;
  logic zero_length;
  logic event_sent;
  logic cpl_not_empty;
  logic zero_discarded;
  logic fifo_reset_start;
  logic event_lost;

  bge_counters u_counters (
    .clk             (clk_tag),
    .rst_n           (core_rst_sync_n),
    .add_valid       (cnt_valid),
    .add_ready       (cnt_ready),
    .add_counter     (cnt_counter),
    .add_lines       (cnt_lines),
    .add_zero_len    (cnt_zero_len),
    .dec_valid       (dec_valid),
    .dec_counter     (dec_counter),
    .dec_count       (dec_count),
    .csr_req_valid   (ctr_req_valid),
    .csr_req_ready   (ctr_req_ready),
    .csr_req_write   (ctr_req_write),
    .csr_req_counter (ctr_req_counter),
    .csr_req_wdata   (ctr_req_wdata),
    .csr_rsp_valid   (ctr_rsp_valid),
    .csr_rsp_rdata   (ctr_rsp_rdata),
    .sweep_start     (sweep_start),
    .sweep_active    (sweep_active),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_counter     (evt_counter),
    .events_enable   (events_enable),
    .pending_any     (pending_any),
    .busy            (counters_busy),
    .underflow       (underflow),
    .zero_length     (zero_length),
    .zero_discarded  (zero_discarded),
    .event_sent      (event_sent)
  );

  bge_cpl_fifo u_cpl_fifo (
    .core_clk_free    (core_clk_free),
    .core_clk         (clk_tag),
    .core_rst_n       (fifo_core_rst_n),
    .wr_valid         (evt_valid),
    .wr_ready         (evt_ready),
    .wr_counter       (evt_counter),
    .not_empty        (cpl_not_empty),
    .tile_clk         (tile_clk_root),
    .tile_rst_n       (fifo_tile_rst_n),
    .tile_cpl_valid   (tile_cpl_valid),
    .tile_cpl_ready   (tile_cpl_ready),
    .tile_cpl_counter (tile_cpl_counter)
  );

  // EVENT LOSS
  // A tile reset loses the events that the completion FIFO holds in the first cycle of
  // its FIFO reset, those in the pending map when the sweep starts, and every zero
  // reached while events are held back. A core reset clears the flag in the cycle in
  // which the FIFO reset it starts would set it, or in the next one if the two reset
  // synchronizers resolve one edge apart.
  assign event_lost = (fifo_reset_start & cpl_not_empty) | (sweep_start & pending_any) | zero_discarded;

  // REGISTERS

  logic core_req;
  logic core_req_write;
  logic [9:0] core_req_address;
  logic [31:0] core_req_wdata;
  logic core_ack;
  logic [31:0] core_rsp_rdata;
  logic csr_core_busy;
  logic engine_busy;

  assign engine_busy = splitter_busy | flit_req_valid | tags_outstanding | land_busy | spad_busy;

  // STATUS.BUSY also counts all that a core reset would lose: a descriptor in the
  // descriptor FIFO, an update in the counter loop or its sweep, a pending-event bit or
  // the held event, and an event in the completion FIFO that the tile has not taken,
  // each as the core side sees it.
  logic status_busy;

  assign status_busy = engine_busy | desc_not_empty | counters_busy | pending_any | cpl_not_empty;

  bge_csr u_csr (
    .clk              (cfg_clk_root),
    .rst_n            (cfg_rst_sync_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .control_enable   (control_enable),
    .drain_cycles     (drain_cycles),
    .core_ready       (core_ready),
    .draining         (draining),
    .recovering       (recovering),
    .busy             (status_busy),
    .core_req         (core_req),
    .core_req_write   (core_req_write),
    .core_req_address (core_req_address),
    .core_req_wdata   (core_req_wdata),
    .core_ack         (core_ack),
    .core_rsp_rdata   (core_rsp_rdata)
  );

  bge_csr_core u_csr_core (
    .clk             (clk_tag),
    .rst_n           (core_rst_sync_n),
    .req             (core_req),
    .req_write       (core_req_write),
    .req_address     (core_req_address),
    .req_wdata       (core_req_wdata),
    .ack             (core_ack),
    .rsp_rdata       (core_rsp_rdata),
    .ctr_req_valid   (ctr_req_valid),
    .ctr_req_ready   (ctr_req_ready),
    .ctr_req_write   (ctr_req_write),
    .ctr_req_counter (ctr_req_counter),
    .ctr_req_wdata   (ctr_req_wdata),
    .ctr_rsp_valid   (ctr_rsp_valid),
    .ctr_rsp_rdata   (ctr_rsp_rdata),
    .desc_taken      (cnt_valid & cnt_ready),
    .line_issued     (line_issued),
    .line_landed     (line_landed),
    .write_done      (write_done),
    .event_sent      (event_sent),
    .zero_length     (zero_length),
    .stray           (stray),
    .underflow       (underflow),
    .event_lost      (event_lost),
    .busy            (csr_core_busy)
  );

  // RESET SEQUENCE

  assign outstanding = engine_busy | counters_busy;

  bge_sequencer u_sequencer (
    .clk             (core_clk_free),
    .rst_n           (core_rst_sync_n),
    .tile_rst_n      (tile_rst_core_n),
    .drain_cycles    (drain_cycles),
    .sweep_active    (sweep_active),
    .outstanding     (outstanding),
    .flit_rsp_credit (flit_rsp_credit),
    .sweep_start     (sweep_start),
    .tag_wake        (sequence_wake),
    .core_accept     (core_accept),
    .core_ready      (core_ready),
    .events_enable   (events_enable),
    .stop_contexts   (stop_contexts),
    .stop_wake       (stop_wake),
    .credit_start    (credit_start),
    .credit_wake     (credit_wake),
    .issue_enable    (issue_ready),
    .recover_issue   (recover_issue),
    .draining        (draining),
    .recovering      (recovering)
  );

  // GATE ENABLES

  bge_wake u_wake (
    .clk             (core_clk_free),
    .core_rst_n      (core_rst_early_n),
    .fifo_rst_n      (fifo_core_rst_n),
    .desc_not_empty  (desc_not_empty),
    .splitter_busy   (splitter_busy),
    .request_held    (flit_req_valid),
    .stop_contexts   (stop_wake),
    .counters_busy   (counters_busy),
    .pending_any     (pending_any),
    .csr_request     (core_req),
    .csr_busy        (csr_core_busy),
    .sequence_wake   (sequence_wake),
    .events_waiting  (cpl_not_empty),
    .flit_rsp_valid  (flit_rsp_valid),
    .land_busy       (land_busy),
    .credit_wake     (credit_wake),
    .spad_busy       (spad_busy),
    .land_wake_spad  (land_wake_spad),
    .enable_req      (enable_req),
    .enable_tag      (enable_tag),
    .enable_land     (enable_land),
    .enable_spad     (enable_spad),
    .fifo_reset_start (fifo_reset_start)
  );

endmodule
