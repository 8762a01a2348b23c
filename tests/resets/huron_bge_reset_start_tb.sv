`timescale 1ns/1fs

module huron_bge_reset_start_tb;

  localparam int QUIET_EDGE = 4;            // first edge of a port's clock with every output low
  localparam int REPORT_LIMIT = 10;

  // SETTINGS
  // +start=clocks_first runs the clocks for 12 core cycles before the resets fall
  // between two core edges. +start=reset_first asserts them before any clock edge.
  string start = "clocks_first";
  real core_period = 0.888889;
  real tile_period = 0.8;
  int unsigned seed = 0;
  real hold;
  realtime core_start;
  realtime tile_start;
  bit settings_done = 1'b0;

  initial begin
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("tile_period_ns=%f", tile_period));
    void'($value$plusargs("verilator+seed+%d", seed));

    // The resets stay low for the longest minimum length, 8 cfg_clk cycles, or
    // 8 tile_clk cycles when tile_clk is the slower.
    hold = 16.0 * core_period;
    if (8.0 * tile_period > hold)
      hold = 8.0 * tile_period;

    // First edges at random, the core edge early enough for 16 edges in the reset
    if (start == "reset_first") begin
      core_start = 0.002 + core_period * $urandom_range(990) / 1000.0;
      tile_start = 0.002 + tile_period * $urandom_range(990) / 1000.0;
    end else begin
      core_start = core_period / 2.0;
      tile_start = tile_period * $urandom_range(1, 1000) / 1000.0;
    end
    settings_done = 1'b1;
  end

  // DUT
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         tile_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         tile_rst_n = 1'b1;
  logic         flit_req_valid;
  logic         flit_rsp_credit;
  logic         spad_wr_valid;
  logic         tile_desc_ready;
  logic         tile_cpl_valid;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic         axil_arready;
  logic         axil_rvalid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   flit_req_tag;
  logic [56:0]  flit_req_addr;
  logic [25:0]  spad_wr_addr;
  logic [511:0] spad_wr_data;
  logic [63:0]  spad_wr_strb;
  logic [63:0]  spad_wr_ecc;
  logic [7:0]   tile_cpl_counter;
  logic [1:0]   axil_bresp;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  huron_bge dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .tile_clk         (tile_clk),
    .scan_clk         (1'b0),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .tile_rst_n       (tile_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .flit_req_valid   (flit_req_valid),
    .flit_req_ready   (1'b1),
    .flit_req_tag     (flit_req_tag),
    .flit_req_addr    (flit_req_addr),
    .flit_rsp_valid   (1'b0),
    .flit_rsp_tag     (8'h00),
    .flit_rsp_data    (512'h0),
    .flit_rsp_credit  (flit_rsp_credit),
    .spad_wr_valid    (spad_wr_valid),
    .spad_wr_ready    (1'b1),
    .spad_wr_addr     (spad_wr_addr),
    .spad_wr_data     (spad_wr_data),
    .spad_wr_strb     (spad_wr_strb),
    .spad_wr_ecc      (spad_wr_ecc),
    .tile_desc_valid  (1'b0),
    .tile_desc_ready  (tile_desc_ready),
    .tile_desc_data   (128'h0),
    .tile_cpl_valid   (tile_cpl_valid),
    .tile_cpl_ready   (1'b1),
    .tile_cpl_counter (tile_cpl_counter),
    .axil_awvalid     (1'b0),
    .axil_awready     (axil_awready),
    .axil_awaddr      (12'h000),
    .axil_wvalid      (1'b0),
    .axil_wready      (axil_wready),
    .axil_wdata       (32'h0),
    .axil_wstrb       (4'h0),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (1'b1),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (1'b0),
    .axil_arready     (axil_arready),
    .axil_araddr      (12'h000),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (1'b1),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp)
  );

  // EDGE CHECKS
  // Each clock's process checks the outputs of its domain just before it raises
  // the clock, so a value is judged as the receiving port would sample it.
  // Edge 1 is the first edge after the fall.
  realtime fall_time = 1.0e9;
  realtime end_time = 1.0e9;
  int core_edges = 0;
  int cfg_edges = 0;
  int tile_edges = 0;
  int failures = 0;
  int early_high = 0;

  function automatic bit in_window();
    return $realtime > fall_time && $realtime < end_time;
  endfunction

  // An output high before the 4th edge is only counted. The script uses the
  // count to see that the start state was random.
  task automatic check_low(input string name, input string clock, input int edge_number, input logic value);
    if (value === 1'b0)
      return;
    if (edge_number < QUIET_EDGE) begin
      early_high++;
      return;
    end
    failures++;
    if (failures <= REPORT_LIMIT) begin
      if (value === 1'b1)
        $display("%0.3f ns: %s is high at %s edge %0d after the fall", $realtime, name, clock, edge_number);
      else
        $display("%0.3f ns: %s is unknown at %s edge %0d after the fall", $realtime, name, clock, edge_number);
    end
  endtask

  task automatic check_core();
    if (!in_window())
      return;
    core_edges++;
    check_low("flit_req_valid", "core_clk", core_edges, flit_req_valid);
    check_low("flit_rsp_credit", "core_clk", core_edges, flit_rsp_credit);
    check_low("spad_wr_valid", "core_clk", core_edges, spad_wr_valid);
  endtask

  task automatic check_cfg();
    if (!in_window())
      return;
    cfg_edges++;
    check_low("axil_awready", "cfg_clk", cfg_edges, axil_awready);
    check_low("axil_wready", "cfg_clk", cfg_edges, axil_wready);
    check_low("axil_bvalid", "cfg_clk", cfg_edges, axil_bvalid);
    check_low("axil_arready", "cfg_clk", cfg_edges, axil_arready);
    check_low("axil_rvalid", "cfg_clk", cfg_edges, axil_rvalid);
  endtask

  task automatic check_tile();
    if (!in_window())
      return;
    tile_edges++;
    check_low("tile_desc_ready", "tile_clk", tile_edges, tile_desc_ready);
    check_low("tile_cpl_valid", "tile_clk", tile_edges, tile_cpl_valid);
  endtask

  // CLOCKS
  // cfg_clk toggles in the same step as every rising core_clk edge, so it rises
  // with the first core edge and every second one after it.
  initial begin
    wait (settings_done);
    #(core_start);
    forever begin
      check_core();
      if (!cfg_clk)
        check_cfg();
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (settings_done);
    #(tile_start);
    forever begin
      check_tile();
      tile_clk = 1'b1;
      #(tile_period / 2.0);
      tile_clk = 1'b0;
      #(tile_period / 2.0);
    end
  end

  // RESETS
  // Before the clocks start the resets fall 1 ps after time zero, not at it.
  // The simulator clears a flop with an asynchronous reset only on the falling
  // edge, and a reset low from time zero would leave the synchronizers random
  // until the first clock edge, which an asserted level never does.
  initial begin
    wait (settings_done);
    if (start == "reset_first") begin
      #0.001;
    end else if (start == "clocks_first") begin
      #(core_start + 12.0 * core_period);
      #(core_period * $urandom_range(1, 999) / 1000.0);
    end else begin
      $display("unknown start %s", start);
      $display("RESET START FAIL");
      $fatal(1);
    end
    core_rst_n = 1'b0;
    tile_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fall_time = $realtime;
    end_time = fall_time + hold;
  end

  // RESULT
  initial begin
    wait (end_time < 1.0e9);
    #(end_time - $realtime + 0.001);
    if (core_edges < 16 || cfg_edges < 8 || tile_edges < 8) begin
      $display("only %0d core, %0d cfg and %0d tile edges in the reset", core_edges, cfg_edges, tile_edges);
      failures++;
    end
    $display("power-up %s seed %0d tile %0.3f ns: %0d late, %0d early high over %0d core, %0d cfg and %0d tile edges",
             start, seed, tile_period, failures, early_high, core_edges, cfg_edges, tile_edges);
    if (failures > 0) begin
      $display("RESET START FAIL");
      $fatal(1);
    end
    $display("RESET START PASS");
    $finish;
  end

endmodule
