module huron_bge_tb;
  import bge_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] DRAIN_CYCLES = 12'h010;
  localparam logic [11:0] DESC_COUNT = 12'h020;
  localparam logic [11:0] REQUEST_COUNT = 12'h024;
  localparam logic [11:0] RESPONSE_COUNT = 12'h028;
  localparam logic [11:0] WRITE_COUNT = 12'h02C;
  localparam logic [11:0] EVENT_COUNT = 12'h030;
  localparam logic [11:0] COUNTER = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4247_0004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CORE_READY = 0;
  localparam int DRAINING = 1;
  localparam int RECOVERING = 2;
  localparam int BUSY = 3;
  localparam int CORE_RESET = 1;
  localparam int TILE_RESET = 2;
  localparam int CFG_RESET = 4;
  localparam int PROBE_COUNTER = 200;    // register probes, never used by traffic

  // CLOCKS AND RESETS
  real core_period = 0.941176;
  real tile_period = 0.8;
  real functional_core_period;          // as set at the start, for leaving test mode
  real functional_tile_period;
  real tile_stretch = 0.0;               // added once to the next low phase of tile_clk
  real watchdog_ns = 200000.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tile_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic tile_rst_n = 1'b0;
  logic test_mode = 1'b0;
  bit scan_clocks = 1'b0;                // every clock follows scan_clk
  int reset_generation = 0;

  // DUT PORTS
  logic         flit_req_valid;
  logic         flit_req_ready;
  logic [7:0]   flit_req_tag;
  logic [56:0]  flit_req_addr;
  logic         flit_rsp_valid;
  logic [7:0]   flit_rsp_tag;
  logic [511:0] flit_rsp_data;
  logic         flit_rsp_credit;
  logic         spad_wr_valid;
  logic         spad_wr_ready;
  logic [25:0]  spad_wr_addr;
  logic [511:0] spad_wr_data;
  logic [63:0]  spad_wr_strb;
  logic [63:0]  spad_wr_ecc;
  logic         tile_desc_valid;
  logic         tile_desc_ready;
  logic [127:0] tile_desc_data;
  logic         tile_cpl_valid;
  logic         tile_cpl_ready;
  logic [7:0]   tile_cpl_counter;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  scan_out;

  huron_bge dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .tile_clk         (tile_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .tile_rst_n       (tile_rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .flit_req_valid   (flit_req_valid),
    .flit_req_ready   (flit_req_ready),
    .flit_req_tag     (flit_req_tag),
    .flit_req_addr    (flit_req_addr),
    .flit_rsp_valid   (flit_rsp_valid),
    .flit_rsp_tag     (flit_rsp_tag),
    .flit_rsp_data    (flit_rsp_data),
    .flit_rsp_credit  (flit_rsp_credit),
    .spad_wr_valid    (spad_wr_valid),
    .spad_wr_ready    (spad_wr_ready),
    .spad_wr_addr     (spad_wr_addr),
    .spad_wr_data     (spad_wr_data),
    .spad_wr_strb     (spad_wr_strb),
    .spad_wr_ecc      (spad_wr_ecc),
    .tile_desc_valid  (tile_desc_valid),
    .tile_desc_ready  (tile_desc_ready),
    .tile_desc_data   (tile_desc_data),
    .tile_cpl_valid   (tile_cpl_valid),
    .tile_cpl_ready   (tile_cpl_ready),
    .tile_cpl_counter (tile_cpl_counter),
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
    .axil_rresp       (axil_rresp)
  );

  // MODELS
  bge_tb_flit u_flit (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .flit_req_valid  (flit_req_valid),
    .flit_req_ready  (flit_req_ready),
    .flit_req_tag    (flit_req_tag),
    .flit_req_addr   (flit_req_addr),
    .flit_rsp_valid  (flit_rsp_valid),
    .flit_rsp_tag    (flit_rsp_tag),
    .flit_rsp_data   (flit_rsp_data),
    .flit_rsp_credit (flit_rsp_credit)
  );

  bge_tb_spad u_spad (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .spad_wr_valid (spad_wr_valid),
    .spad_wr_ready (spad_wr_ready),
    .spad_wr_addr  (spad_wr_addr),
    .spad_wr_data  (spad_wr_data),
    .spad_wr_strb  (spad_wr_strb),
    .spad_wr_ecc   (spad_wr_ecc)
  );

  bge_tb_tile u_tile (
    .clk              (tile_clk),
    .tile_rst_n       (tile_rst_n),
    .core_rst_n       (core_rst_n),
    .tile_desc_valid  (tile_desc_valid),
    .tile_desc_ready  (tile_desc_ready),
    .tile_desc_data   (tile_desc_data),
    .tile_cpl_valid   (tile_cpl_valid),
    .tile_cpl_ready   (tile_cpl_ready),
    .tile_cpl_counter (tile_cpl_counter)
  );

  bge_tb_axil u_axil (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // CYCLE COUNT
  always @(negedge core_clk) begin
    core_cycle++;
    if (window_open)
      window_cycles++;
  end

  // ADDRESS ALLOCATION
  int zero_length_posted = 0;
  bit traffic_on = 1'b0;
  logic [63:0] remote_next;
  logic [31:0] spad_next;

  function automatic int make_get(int length, int remote_offset, int spad_offset, int counter);
    logic [63:0] remote;
    logic [31:0] spad;
    logic [63:0] last_line;
    int id;
    remote = {remote_next[63:7], 7'(remote_offset)};
    spad = spad_next + 32'((spad_offset - int'(spad_next[5:0])) & 63);
    id = create_get(remote, spad, length, counter);
    last_line = (remote + 64'(length > 0 ? length - 1 : 0)) >> 7;
    remote_next = (last_line + 64'd1 + 64'($urandom_range(3))) << 7;
    spad_next = spad + 32'(length) + 32'(($urandom_range(3) == 0) ? 0 : $urandom_range(150));
    return id;
  endfunction

  // A get that carries on where get id ends, in both address spaces and on its counter.
  function automatic int make_follower(int id, int length);
    logic [63:0] remote;
    logic [31:0] spad;
    int follower;
    remote = gets[id].remote + 64'(gets[id].length);
    spad = gets[id].spad + 32'(gets[id].length);
    follower = create_get(remote, spad, length, gets[id].counter);
    remote_next = (((remote + 64'(length) - 64'd1) >> 7) + 64'd1 + 64'($urandom_range(3))) << 7;
    spad_next = spad + 32'(length) + 32'($urandom_range(150));
    return follower;
  endfunction

  // A get of exactly the given number of lines.
  function automatic int get_of_lines(int lines, int counter);
    int remote_offset = $urandom_range(127);
    int shortest = 128 * (lines - 1) - remote_offset + 1;
    return make_get($urandom_range(128 * lines - remote_offset, shortest < 1 ? 1 : shortest), remote_offset,
                    $urandom_range(63), counter);
  endfunction

  function automatic int random_get(int shortest, int longest, int counter);
    int remote_offset = $urandom_range(127);
    int spad_offset = ($urandom_range(3) == 0) ? remote_offset % 64 : $urandom_range(63);
    return make_get($urandom_range(longest, shortest), remote_offset, spad_offset, counter);
  endfunction

  function automatic void post(int id);
    post_queue.push_back(id);
  endfunction

  function automatic int post_random(int shortest, int longest, int counter);
    int id = random_get(shortest, longest, counter);
    post(id);
    return id;
  endfunction

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_posted(int id);
    int waited = 0;
    while (!gets[id].posted) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("get %0d never taken by tile_desc_ready", id));
        return;
      end
    end
  endtask

  task automatic wait_requested(int id, int lines);
    int waited = 0;
    while (gets[id].lines_requested < lines) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("get %0d has %0d of %0d lines requested", id, gets[id].lines_requested, lines));
        return;
      end
    end
  endtask

  task automatic wait_complete(int id);
    int waited = 0;
    while (!gets[id].complete) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("get %0d has %0d of %0d lines written", id, gets[id].lines_done, gets[id].lines));
        return;
      end
    end
  endtask

  function automatic bit busy_bench();
    return post_queue.size() > 0 || u_tile.holding() || live_open > 0 || tile_dead_open_lines > 0 ||
           flit_pending_lines > 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (busy_bench() || (cpl_ready_percent > 0 && missing_events() > 0)) begin
      cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("still busy after %0d cycles: %0d to post, %0d gets open, %0d lines pending, %0d events missing",
                       limit, post_queue.size(), live_open, flit_pending_lines, missing_events()));
        return;
      end
    end
    cycles(40);
  endtask

  task automatic wait_events(int limit);
    int waited = 0;
    while (missing_events() > 0) begin
      cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("%0d completion events missing after %0d cycles", missing_events(), limit));
        return;
      end
    end
  endtask

  // CSR ACCESS
  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    u_axil.write(address, data, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write of %h answered %0d", address, response));
    if (address == DRAIN_CYCLES)
      set_drain(int'(data[15:0]));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic csr_expect_response(logic [11:0] address, logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response != expected)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected));
    if (expected == SLVERR && data != 0)
      fail($sformatf("read of %h with SLVERR returned %h", address, data));
  endtask

  function automatic void set_drain(int value);
    drain_register = value;
    if (first_credit_cycle >= 0 && core_cycle < first_credit_cycle + drain_setting + 8 && value < drain_setting)
      drain_setting = value;
  endfunction

  task automatic wait_core_ready(int limit = 4000);
    logic [31:0] status;
    int waited = 0;
    forever begin
      csr_read(STATUS, status);
      if (status[CORE_READY] && !status[RECOVERING])
        break;
      cycles(20);
      waited += 30;
      if (waited > limit) begin
        fail($sformatf("STATUS %h: core not ready after %0d cycles", status, limit));
        break;
      end
    end
  endtask

  task automatic check_error_flags();
    logic [31:0] value;
    csr_read(ERROR, value);
    if ((value[3:0] & error_must) != error_must || (value[3:0] & ~(error_must | error_may)) != 0 ||
        value[31:4] != 0)
      fail($sformatf("ERROR reads %h, expected %b with %b allowed", value, error_must, error_may));
    if (value != 0) begin
      csr_write(ERROR, value);
      csr_expect(ERROR, 32'h0);
    end
    error_must = '0;
    error_may = '0;
  endtask

  task automatic check_counters(int first, int last);
    for (int c = first; c <= last; c++)
      csr_expect(COUNTER + 12'(4 * c), 32'(counter_value[c]));
  endtask

  task automatic check_activity();
    logic [31:0] value;
    csr_expect(REQUEST_COUNT, 32'(requests_issued));
    csr_expect(RESPONSE_COUNT, 32'(lines_sent));
    csr_expect(WRITE_COUNT, 32'(writes_accepted));
    check_event_count();
    csr_read(DESC_COUNT, value);
    if (value != 32'(desc_taken) && value != 32'(desc_taken - zero_length_posted))
      fail($sformatf("DESC_COUNT reads %0d, %0d descriptors were taken", value, desc_taken));
  endtask

  // EVENT_COUNT counts the events written into the completion FIFO. Those that a tile
  // reset drops from the FIFO never reach the tile, and the ports do not show how many
  // there were, so the first read after a tile reset may find up to events_drop_most more
  // than were delivered and settles the number. waiting counts events still in the FIFO.
  task automatic check_event_count(int waiting = 0);
    logic [31:0] value;
    int extra;
    csr_read(EVENT_COUNT, value);
    extra = int'(value) - (events_delivered + events_dropped + waiting);
    if (extra < 0 || extra > events_drop_most) begin
      fail($sformatf("EVENT_COUNT reads %0d, %0d events delivered, %0d waiting, %0d dropped by tile resets and up to %0d more",
                     value, events_delivered, waiting, events_dropped, events_drop_most));
      return;
    end
    events_dropped += extra;
    events_drop_most = 0;
  endtask

  task automatic check_idle();
    logic [31:0] status;
    cycles(64);
    if (flit_credits != 64)
      fail($sformatf("flit layer holds %0d credits at idle", flit_credits));
    csr_read(STATUS, status);
    if (!status[CORE_READY] || status[BUSY] || status[RECOVERING])
      fail($sformatf("STATUS reads %h at idle", status));
    check_error_flags();
  endtask

  // RESETS

  // Events that cross while a reset takes hold are not judged. The counter
  // model restarts once the reset has acted on both sides.
  task automatic quiet_events();
    int generation;
    reset_generation++;
    generation = reset_generation;
    event_check_off = 1'b1;
    fork
      begin
        #(8.0 * (core_period > tile_period ? core_period : tile_period));
        if (generation == reset_generation) begin
          if (tile_drop_open)
            events_drop_most += events_droppable();
          tile_drop_open = 1'b0;
          clear_counter_model();
          event_check_off = 1'b0;
        end
      end
    join_none
  endtask

  task automatic core_fall();
    core_rst_n = 1'b0;
    core_reset_low = 1'b1;
    first_credit_cycle = -1;
    kill_open_gets(CORE_DEAD);
    forget_landed_lines();
    error_must = '0;
    error_may = '0;
    reset_activity();
    zero_length_posted = 0;
    quiet_events();
  endtask

  task automatic core_rise();
    core_rst_n = 1'b1;
    core_reset_low = 1'b0;
    core_release_cycle = core_cycle;
    drain_setting = drain_register;
    if (tile_closed_until < core_cycle + SWEEP_CYCLES)
      tile_closed_until = core_cycle + SWEEP_CYCLES;
    reset_activity();
    zero_length_posted = 0;
  endtask

  task automatic tile_fall();
    int undelivered = event_check_off ? 0 : missing_events();
    bit possible = event_check_off || events_droppable() > 0 || live_open > 0 || tile_dead_open_lines > 0;
    tile_rst_n = 1'b0;
    tile_reset_low = 1'b1;
    tile_dead_late_requests = 0;
    if (!core_reset_low)
      expect_event_lost(undelivered, possible);
    kill_open_gets(TILE_DEAD);
    if (tile_closed_until < core_cycle + SWEEP_CYCLES)
      tile_closed_until = core_cycle + SWEEP_CYCLES;
    tile_drop_open = 1'b1;
    quiet_events();
  endtask

  // EVENT_LOST must be set when a certain zero's event has not reached the tile, and
  // may be set when an event or a zero in the recovery is possible. tile_cpl_valid
  // falls only with the synchronized reset, so the tile can still take events in the
  // first tile_clk edges after the fall, and the core side may count those either way.
  // The firm part is therefore decided once the port is quiet. A core reset clears
  // both, so a tile reset that falls in one expects nothing.
  int resets_losing = 0;
  int resets_maybe_losing = 0;

  task automatic expect_event_lost(int undelivered, bit possible);
    int delivered = events_delivered;
    if (possible || undelivered > 0)
      error_may[ERROR_EVENT_LOST] = 1'b1;
    fork
      begin
        repeat (RESET_GRACE_EDGES) @(posedge tile_clk);
        #0.001;
        if (!core_reset_low && undelivered - (events_delivered - delivered) > 0) begin
          error_must[ERROR_EVENT_LOST] = 1'b1;
          resets_losing++;
        end
        else if (!core_reset_low && error_may[ERROR_EVENT_LOST])
          resets_maybe_losing++;
      end
    join_none
  endtask

  // Recovery and its sweep follow the release, so tile_desc_ready stays low for a sweep after it.
  task automatic tile_rise();
    tile_rst_n = 1'b1;
    tile_reset_low = 1'b0;
    if (tile_closed_until < core_cycle + SWEEP_CYCLES)
      tile_closed_until = core_cycle + SWEEP_CYCLES;
  endtask

  task automatic cfg_fall();
    cfg_rst_n = 1'b0;
    set_drain(32'h800);
  endtask

  task automatic cfg_rise();
    cfg_rst_n = 1'b1;
  endtask

  function automatic real core_tile_minimum();
    return 8.0 * (core_period > tile_period ? core_period : tile_period);
  endfunction

  function automatic real cfg_minimum();
    return 16.0 * core_period;
  endfunction

  task automatic core_reset_pulse(real length);
    core_fall();
    #(length);
    core_rise();
  endtask

  task automatic tile_reset_pulse(real length);
    tile_fall();
    #(length);
    tile_rise();
  endtask

  task automatic cfg_reset_pulse(real length);
    cfg_fall();
    #(length);
    cfg_rise();
  endtask

  task automatic resets_fall(int which);
    if (which & CORE_RESET)
      core_fall();
    if (which & TILE_RESET)
      tile_fall();
    if (which & CFG_RESET)
      cfg_fall();
  endtask

  task automatic resets_rise(int which);
    if (which & CORE_RESET)
      core_rise();
    if (which & TILE_RESET)
      tile_rise();
    if (which & CFG_RESET)
      cfg_rise();
  endtask

  task automatic reset_pulse(int which);
    if (which == CORE_RESET)
      core_reset_pulse(core_tile_minimum());
    else if (which == TILE_RESET)
      tile_reset_pulse(core_tile_minimum());
    else
      cfg_reset_pulse(cfg_minimum());
  endtask

  function automatic string reset_name(int which);
    return which == CORE_RESET ? "core_rst_n" : which == TILE_RESET ? "tile_rst_n" : "cfg_rst_n";
  endfunction

  // A point between clock edges, so that no reset edge meets a clock edge.
  task automatic off_edge();
    @(posedge core_clk);
    #(core_period * (0.2 + 0.5 * $urandom_range(1000) / 1000.0));
  endtask

  // Holds all three resets, low from time zero or from the end of the previous
  // test, for longer than any minimum, then releases cfg first so that
  // DRAIN_CYCLES can be set while the core waits.
  task automatic power_up(int drain = 32'h800, bit random_order = 1'b0);
    repeat (24) @(posedge cfg_clk);
    armed = 1'b1;
    kill_open_gets(CORE_DEAD);
    clear_counter_model();
    off_edge();
    if (random_order) begin
      int order [$] = '{0, 1, 2};
      order.shuffle();
      foreach (order[step]) begin
        int which = order[step];
        if (which == 0)
          core_rise();
        else if (which == 1)
          cfg_rise();
        else
          tile_rise();
        #(core_period * $urandom_range(3000) / 1000.0);
      end
      if (drain != drain_register) begin
        wait_core_ready();
        csr_write(DRAIN_CYCLES, drain);
      end
    end
    else begin
      cfg_rise();
      if (drain != drain_register)
        csr_write(DRAIN_CYCLES, drain);
      off_edge();
      core_rise();
      #(core_period * $urandom_range(2000) / 1000.0);
      tile_rise();
    end
    wait_core_ready();
    csr_expect(ID, ID_VALUE);
  endtask

  // Waits for the drain after a core reset to pass.
  task automatic wait_drain();
    int waited = 0;
    while (first_credit_cycle < 0 || core_cycle < first_credit_cycle + drain_setting) begin
      cycles(8);
      waited += 8;
      if (waited > 80000) begin
        fail("no initial credits after the core reset");
        return;
      end
    end
  endtask

  task automatic idle_window_check(real length);
    idle_window = 1'b1;
    #(length);
    idle_window = 1'b0;
  endtask

  task automatic default_knobs();
    request_ready_percent = 90;
    response_delay_min = 8;
    response_delay_max = 60;
    beat_gap_percent = 10;
    beat_gap_max = 2;
    line_gap_percent = 10;
    spad_ready_percent = 85;
    desc_gap_percent = 20;
    cpl_ready_percent = 80;
    in_order_responses = 1'b0;
    flit_hold_all = 1'b0;
    stale_hold = 1'b0;
  endtask

  // ALL TAGS
  // Holds every response and asks for exactly 256 lines, which must all leave
  // under distinct tags. A further get then waits for the first response.
  task automatic fill_tags(int counter);
    int first_request = requests_issued;
    int total = 0;
    int waited = 0;
    int extra;

    flit_hold_all = 1'b1;
    while (total < 256) begin
      int lines = $urandom_range(48, 1);
      int id;
      if (lines > 256 - total)
        lines = 256 - total;
      id = get_of_lines(lines, counter);
      post(id);
      total += gets[id].lines;
    end
    while (requests_issued - first_request < 256 && waited < 4000) begin
      cycles(8);
      waited += 8;
    end
    cycles(200);
    if (requests_issued - first_request != 256 || u_flit.tags_waiting() != 256)
      fail($sformatf("%0d lines requested and %0d tags outstanding with every response held, 256 expected",
                     requests_issued - first_request, u_flit.tags_waiting()));

    extra = post_random(128, 600, counter + 1);
    wait_posted(extra);
    cycles(300);
    if (gets[extra].lines_requested != 0)
      fail($sformatf("get %0d requested %0d lines while all 256 tags were outstanding", extra,
                     gets[extra].lines_requested));
    flit_hold_all = 1'b0;
    wait_complete(extra);
    wait_quiet(20000);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int probe_remote [] = '{0, 0, 0, 16, 0, 64, 100, 5, 127, 1, 32, 0};
    int probe_spad [] = '{0, 32, 63, 48, 1, 3, 20, 5, 0, 62, 0, 31};
    int probe_length [] = '{128, 128, 128, 112, 64, 64, 28, 100, 1, 127, 96, 128};
    longint longest = 0;
    longint first_write;
    int first_request;
    int total_lines;
    real rate;

    power_up(256);
    wait_drain();

    // LATENCY PROBES
    default_knobs();
    request_ready_percent = 100;
    response_delay_min = 3;
    response_delay_max = 3;
    spad_ready_percent = 100;
    cpl_ready_percent = 100;
    line_gap_percent = 0;
    for (int gap = 0; gap < 2; gap++) begin
      beat_gap_percent = gap ? 100 : 0;
      beat_gap_max = 1;
      foreach (probe_remote[i]) begin
        int id = make_get(probe_length[i], probe_remote[i], probe_spad[i], 100 + i);
        longint trip = 0;
        post(id);
        wait_quiet(3000);
        for (int line = 0; line < gets[id].lines; line++)
          for (int beat = 0; beat < 2; beat++) begin
            longint unsigned key = 2 * (longint'(gets[id].remote >> 7) + line) + beat;
            if (beat_written.exists(key) && beat_sampled.exists(key) &&
                beat_written[key] - beat_sampled[key] > trip)
              trip = beat_written[key] - beat_sampled[key];
          end
        $display("probe remote offset %0d, scratchpad offset %0d, length %0d, gap %0d: %0d cycles",
                 probe_remote[i], probe_spad[i], probe_length[i], gap, trip);
        if (trip > longest)
          longest = trip;
      end
    end
    $display("FIGURE beat_latency_cycles %0d", longest);
    if (longest > 11)
      fail($sformatf("a beat took %0d cycles from the port to the scratchpad, the limit is 11", longest));

    // SUSTAINED WINDOW
    request_ready_percent = 90;
    response_delay_min = 10;
    response_delay_max = 80;
    beat_gap_percent = 0;
    line_gap_percent = 0;
    spad_ready_percent = 100;
    desc_gap_percent = 0;
    cpl_ready_percent = 70;
    first_write = writes_accepted;
    first_request = requests_issued;
    total_lines = 0;
    for (int i = 0; i < 300; i++)
      total_lines += gets[post_random(512, 3072, $urandom_range(255))].lines;
    while (writes_accepted < first_write + 200)
      cycles(1);

    // The window closes while more than 64 lines wait to be requested, so the
    // write side is still saturated at its end.
    window_bytes = 0;
    window_cycles = 0;
    window_open = 1'b1;
    while (requests_issued - first_request < total_lines - 64 && window_cycles < 9000)
      cycles(1);
    window_open = 1'b0;
    rate = 8.5 * window_bytes / window_cycles;
    $display("sustained window: %0d bytes in %0d cycles", window_bytes, window_cycles);
    $display("FIGURE write_gbps %0.1f", rate);
    if (rate < 425.0)
      fail($sformatf("sustained write rate %0.1f Gb/s is below the port's 425", rate));

    // BACKPRESSURE TAIL
    spad_ready_percent = 60;
    beat_gap_percent = 30;
    beat_gap_max = 2;
    line_gap_percent = 20;
    for (int i = 0; i < 40; i++)
      void'(post_random(1, 1500, $urandom_range(255)));
    wait_quiet(40000);
    check_idle();
    check_counters(0, 15);

    // ALL TAGS AFTER THE TRAFFIC
    default_knobs();
    fill_tags(250);
    check_idle();
    check_counters(250, 251);

    // IDLE WINDOW
    cycles(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle_window_check(2500.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // CONTEXTS FULL
  task automatic run_contexts_full();
    int first;
    int second;
    int fillers [$];

    power_up(256);
    default_knobs();
    response_delay_min = 4;
    response_delay_max = 20;

    // Counter 5 has a get in flight and a second get counted behind busy contexts.
    first = make_get(200, 0, 0, 5);
    flit_hold[first] = 1'b1;
    post(first);
    wait_requested(first, gets[first].lines);
    request_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      int id = make_get(16 * 128, 0, 0, 10 + i);
      fillers.push_back(id);
      post(id);
    end
    foreach (fillers[i])
      wait_posted(fillers[i]);
    cycles(200);
    second = make_get(100, 20, 7, 5);
    post(second);
    wait_posted(second);
    cycles(2 * RECENT_POST_CYCLES);
    check_counters(5, 5);
    flit_hold[first] = 1'b0;
    wait_complete(first);
    cycles(300);
    check_counters(5, 5);
    request_ready_percent = 90;
    wait_quiet(20000);
    check_idle();

    // A get posted while the last line of its counter completes may see the event on either side.
    desc_gap_percent = 0;
    request_ready_percent = 100;
    response_delay_min = 2;
    response_delay_max = 2;
    for (int step = 0; step < 24; step++) begin
      int counter = 20 + step % 4;
      int older = make_get(64, 0, 0, counter);
      int newer = make_get(64, 0, 0, counter);
      flit_hold[older] = 1'b1;
      post(older);
      wait_requested(older, 1);
      cycles(20);
      flit_hold[older] = 1'b0;
      #(4.0 + 0.47 * step);
      post(newer);
      wait_quiet(4000);
    end
    check_idle();
    check_counters(5, 23);

    // ALL TAGS
    default_knobs();
    fill_tags(40);
    check_idle();
    check_counters(40, 41);
  endtask

  // EVENTS BLOCKED
  task automatic run_events_blocked();
    logic [31:0] status;
    int events_before;

    power_up(256);
    default_knobs();
    cpl_ready_percent = 0;
    for (int i = 0; i < 300; i++)
      void'(post_random(1, 300, i % 256));
    wait_quiet(30000);
    if (events_delivered != 0)
      fail("events delivered while tile_cpl_ready was low");
    csr_read(STATUS, status);
    if (!status[BUSY])
      fail($sformatf("STATUS reads %h with every line written and events waiting", status));
    check_counters(0, 7);
    check_counters(250, 255);

    // More zeros on counters whose events are still waiting, while adds keep flowing.
    for (int i = 0; i < 40; i++)
      void'(post_random(1, 700, i % 20));
    wait_quiet(20000);

    cpl_ready_percent = 100;
    wait_events(4000);
    cycles(400);
    events_before = events_delivered;
    $display("%0d events for 340 completions on 256 counters", events_delivered);
    if (events_delivered < 256)
      fail($sformatf("only %0d events for 256 counters", events_delivered));

    // The loop must still work after the drain.
    cpl_ready_percent = 60;
    for (int i = 0; i < 30; i++)
      void'(post_random(1, 900, $urandom_range(255)));
    wait_quiet(20000);
    check_idle();
    check_activity();
    check_counters(0, 39);
  endtask

  // CSR
  task automatic run_csr();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [11:0] unmapped [] = '{12'h014, 12'h018, 12'h034, 12'h100, 12'h3FC};
    int held;
    int open;
    int first_request;
    int stopped;
    int answers [4];

    power_up(256);
    default_knobs();
    wait_drain();

    // REGISTER MAP AT IDLE
    cycles(300);
    csr_expect(ID, ID_VALUE);
    csr_expect(CONTROL, 32'h1);
    csr_expect(DRAIN_CYCLES, 32'd256);
    csr_expect(STATUS, 32'h1, 32'hF);
    csr_expect(ERROR, 32'h0);
    cycles(300);
    check_counters(0, 3);
    check_counters(255, 255);
    cycles(300);
    csr_write(COUNTER + 12'(4 * 3), 32'h1234_5678);
    set_counter(3, 32'h1234_5678);
    cycles(300);
    check_counters(3, 3);
    csr_write(COUNTER + 12'(4 * 3), 32'h0);
    set_counter(3, 0);
    check_counters(3, 3);

    // STROBES AND UNMAPPED ADDRESSES
    u_axil.write(COUNTER + 12'(4 * 4), 32'hFFFF_FFFF, 4'h3, response);
    if (response != SLVERR)
      fail("partial strobe on a counter write was not refused");
    u_axil.write(DRAIN_CYCLES, 32'h0000_0077, 4'h1, response);
    if (response != SLVERR)
      fail("partial strobe on DRAIN_CYCLES was not refused");
    check_counters(4, 4);
    csr_expect(DRAIN_CYCLES, 32'd256);
    foreach (unmapped[i])
      csr_expect_response(unmapped[i], SLVERR);
    u_axil.write(12'h01C, 32'h1, 4'hF, response);
    if (response != SLVERR)
      fail("write to an unmapped address was not refused");
    csr_write(DRAIN_CYCLES, 32'hFFFF_0150);
    csr_expect(DRAIN_CYCLES, 32'h150, 32'hFFFF);
    csr_expect(CONTROL, 32'h1);

    // UNALIGNED ADDRESSES INSIDE A REGISTER
    for (int offset = 1; offset < 4; offset++) begin
      u_axil.write(CONTROL + 12'(offset), 32'h0, 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("unaligned write to CONTROL + %0d was not refused", offset));
      u_axil.write(DRAIN_CYCLES + 12'(offset), 32'h0000_0077, 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("unaligned write to DRAIN_CYCLES + %0d was not refused", offset));
    end
    csr_expect(CONTROL, 32'h1);
    csr_expect(DRAIN_CYCLES, 32'h150, 32'hFFFF);

    // WRITE AND READ TOGETHER
    u_axil.write_and_read(DRAIN_CYCLES, 32'h0000_0123, DRAIN_CYCLES, response, data, read_response);
    set_drain(32'h123);
    if (response != OKAY || read_response != OKAY || data != 32'h123)
      fail($sformatf("read waiting with a write returned %h (%0d, %0d)", data, response, read_response));
    u_axil.write_and_read(COUNTER + 12'(4 * 9), 32'h0000_0042, COUNTER + 12'(4 * 9), response, data,
                          read_response);
    set_counter(9, 32'h42);
    if (response != OKAY || read_response != OKAY || data != 32'h42)
      fail($sformatf("counter read waiting with a write returned %h", data));
    csr_write(COUNTER + 12'(4 * 9), 32'h0);
    set_counter(9, 0);
    csr_write(DRAIN_CYCLES, 32'd256);
    csr_expect(CONTROL, 32'h1);

    // ENABLE
    csr_write(CONTROL, 32'h0);
    held = make_get(300, 10, 40, 30);
    post(held);
    wait_posted(held);
    cycles(500);
    if (gets[held].lines_requested != 0)
      fail("lines requested while CONTROL.ENABLE was clear");
    check_counters(30, 30);
    csr_expect(STATUS, 32'h8, 32'h8);
    csr_write(CONTROL, 32'h1);
    wait_quiet(4000);

    // ENABLE CLEARED IN TRAFFIC
    // Headers already in the request port may still leave, two at most.
    first_request = requests_issued;
    for (int i = 0; i < 6; i++)
      void'(post_random(1500, 3000, 31 + i % 3));
    while (requests_issued < first_request + 24)
      cycles(1);
    csr_write(CONTROL, 32'h0);
    stopped = requests_issued;
    for (int i = 0; i < 3; i++)
      void'(post_random(200, 900, 34 + i));
    csr_expect(CONTROL, 32'h0);
    cycles(600);
    if (requests_issued > stopped + 2)
      fail($sformatf("%0d line requests after CONTROL.ENABLE was cleared", requests_issued - stopped));
    if (post_queue.size() > 0 || u_tile.holding())
      fail("descriptors not taken while CONTROL.ENABLE was clear");
    check_counters(31, 36);
    check_activity();
    csr_expect(CONTROL, 32'h0);
    csr_write(CONTROL, 32'h1);
    csr_expect(CONTROL, 32'h1);
    wait_quiet(20000);
    check_idle();
    check_counters(31, 36);

    // ACCESSES DURING TRAFFIC
    for (int i = 0; i < 40; i++)
      void'(post_random(200, 2000, 40 + i % 8));
    cycles(300);
    check_counters(200, 203);
    csr_write(COUNTER + 12'(4 * 201), 32'hCAFE_0001);
    set_counter(201, 32'hCAFE_0001);
    check_counters(201, 201);
    for (int i = 0; i < 8; i++) begin
      csr_read(COUNTER + 12'(4 * (40 + i)), data);
      if (data > 32'd2000)
        fail($sformatf("counter %0d reads %h during traffic", 40 + i, data));
    end
    wait_quiet(20000);
    csr_write(COUNTER + 12'(4 * 201), 32'h0);
    set_counter(201, 0);
    check_idle();
    check_activity();

    // UNDERFLOW
    held = make_get(256, 0, 0, 21);
    flit_hold[held] = 1'b1;
    post(held);
    wait_requested(held, 2);
    cycles(100);
    check_counters(21, 21);
    csr_write(COUNTER + 12'(4 * 21), 32'h1);
    set_counter(21, 1);
    flit_hold[held] = 1'b0;
    wait_quiet(4000);
    check_counters(21, 21);
    csr_read(ERROR, data);
    if (!data[ERROR_UNDERFLOW])
      fail($sformatf("ERROR reads %h after a counter went below zero", data));
    csr_write(ERROR, 32'h0);
    csr_read(ERROR, earlier);
    if (earlier != data)
      fail("writing zero to ERROR changed it");
    csr_write(COUNTER + 12'(4 * 21), 32'h0);
    set_counter(21, 0);
    check_idle();

    // ZERO LENGTH
    open = make_get(0, 0, 0, 22);
    post(open);
    zero_length_posted++;
    void'(post_random(1, 300, 22));
    wait_quiet(4000);
    check_idle();
    check_activity();

    // ACROSS A CORE RESET
    for (int i = 0; i < 4; i++)
      void'(post_random(200, 1000, 60 + i % 4));
    while (post_queue.size() > 0)
      cycles(1);
    cycles(100);
    for (int step = 0; step < 6; step++) begin
      fork
        begin
          u_axil.read(COUNTER + 12'(4 * 61), data, response);
          if (response != OKAY && response != SLVERR)
            fail("counter read across the core reset got no proper answer");
        end
        begin
          @(posedge cfg_clk);
          #(core_period * (0.35 + 1.3 * step));
          core_reset_pulse(core_tile_minimum());
        end
      join
      wait_core_ready();
    end
    wait_drain();
    wait_quiet(4000);
    check_error_flags();
    off_edge();
    core_fall();
    cycles(8);
    csr_expect_response(COUNTER + 12'(4 * 1), SLVERR);
    csr_expect_response(ERROR, SLVERR);
    csr_read(STATUS, data);
    if (data[CORE_READY])
      fail($sformatf("STATUS reads %h during the core reset", data));
    csr_expect(CONTROL, 32'h1);
    off_edge();
    core_rise();
    csr_expect_response(COUNTER + 12'(4 * 2), SLVERR);
    csr_expect(DRAIN_CYCLES, 32'd256);
    wait_core_ready();
    check_counters(60, 63);
    csr_expect(DESC_COUNT, 32'h0);
    csr_expect(ERROR, 32'h0);
    wait_drain();
    for (int i = 0; i < 6; i++)
      void'(post_random(1, 800, 60 + i % 4));
    wait_quiet(10000);
    check_idle();

    // A RESET IN EACH CYCLE OF A REGISTER ACCESS
    // A counter access crosses to the core and back within about 20 core cycles of
    // the master's valid. A read cut by the core reset or by tile recovery gets SLVERR
    // with data 0, and a write cut by the cfg reset is applied whole or not at all.
    // CORE_READY falls within 3 core edges of the reset, so an answer that comes 8
    // core cycles after the fall was still pending then and must be SLVERR.
    answers = '{0, 0, 0, 0};
    for (int step = 0; step < 3 * 26; step++) begin
      int which = step % 3 == 0 ? CFG_RESET : step % 3 == 1 ? CORE_RESET : TILE_RESET;
      real offset = (step / 3) * 0.9 * core_period;
      realtime fall_time;
      logic [31:0] old_value = 32'h0F0F_0000 + 32'(step);
      logic [31:0] new_value = 32'hA5A5_0000 + 32'(step);
      csr_write(COUNTER + 12'(4 * 70), old_value);
      set_counter(70, old_value);
      fork
        begin
          if (which == CFG_RESET)
            u_axil.write(COUNTER + 12'(4 * 70), new_value, 4'hF, response);
          else
            u_axil.read(COUNTER + 12'(4 * 70), data, response);
        end
        begin
          @(posedge cfg_clk);
          #(offset);
          fall_time = $realtime;
          reset_pulse(which);
        end
      join
      answers[response]++;
      if (which == CFG_RESET) begin
        repeat (3) @(posedge cfg_clk);
        csr_read(COUNTER + 12'(4 * 70), data);
        if ((response == OKAY && data != new_value) || (data != old_value && data != new_value))
          fail($sformatf("counter written %0.2f ns into the access across cfg_rst_n (answer %0d) reads %h, %s",
                         offset, response, data, $sformatf("old %h, new %h", old_value, new_value)));
        csr_expect(CONTROL, 32'h1);
        csr_expect(DRAIN_CYCLES, 32'h800);
      end
      else begin
        if (!(response == OKAY && data == old_value) && !(response == SLVERR && data == 0))
          fail($sformatf("counter read %0.2f ns into the access across %s answered %0d with %h, holding %h",
                         offset, reset_name(which), response, data, old_value));
        if (response == OKAY && u_axil.answer_time > fall_time + 8.0 * core_period)
          fail($sformatf("counter read answered OKAY %0.2f ns after %s fell, with the core not ready",
                         u_axil.answer_time - fall_time, reset_name(which)));
        wait_core_ready();
        check_counters(70, 70);
      end
    end
    $display("register access sweep: %0d OKAY, %0d SLVERR, %0d cut by cfg_rst_n", answers[OKAY], answers[SLVERR],
             answers[3]);
    csr_write(DRAIN_CYCLES, 32'd256);
    wait_drain();
    check_idle();

    // CFG RESET AFTER ENABLE WAS CLEARED
    // CONTROL is the last access before the reset, which alone must set ENABLE again.
    csr_write(CONTROL, 32'h0);
    held = post_random(200, 900, 71);
    wait_posted(held);
    cycles(200);
    if (gets[held].lines_requested != 0)
      fail("lines requested while CONTROL.ENABLE was clear");
    off_edge();
    cfg_reset_pulse(cfg_minimum());
    csr_expect(CONTROL, 32'h1);
    csr_expect(DRAIN_CYCLES, 32'h800);
    wait_complete(held);
    wait_quiet(4000);
    check_idle();
    check_counters(71, 71);
  endtask

  // CORE RESET
  task automatic run_core_reset();
    logic [31:0] status;
    bit draining_seen;
    int first_write;
    int kept [$];

    power_up();
    default_knobs();
    response_delay_min = 60;
    response_delay_max = 300;

    // Tags outstanding at the reset answer after the sweep and must be dropped.
    for (int i = 0; i < 30; i++) begin
      int id = post_random(300, 2500, 5 + i % 6);
      if (i % 4 == 0) begin
        flit_hold[id] = 1'b1;
        kept.push_back(id);
      end
    end
    while (requests_issued < 80)
      cycles(1);
    cycles(40);

    // Descriptors queued behind the reset are split during the drain, while
    // the stale lines arrive.
    off_edge();
    core_reset_pulse(core_tile_minimum());
    foreach (kept[i])
      flit_hold[kept[i]] = 1'b0;
    for (int i = 0; i < 12; i++)
      void'(post_random(300, 2000, 5 + i % 6));
    wait_core_ready();
    draining_seen = 1'b0;
    while (first_credit_cycle < 0 || core_cycle < first_credit_cycle + drain_setting - 100) begin
      csr_read(STATUS, status);
      if (status[DRAINING])
        draining_seen = 1'b1;
      cycles(50);
    end
    if (!draining_seen)
      fail("STATUS never showed DRAINING during the drain time");
    wait_drain();
    cycles(100);
    csr_read(STATUS, status);
    if (status[DRAINING])
      fail($sformatf("STATUS reads %h after the drain time", status));
    check_error_flags();

    // New traffic on the same counters.
    for (int i = 0; i < 20; i++)
      void'(post_random(1, 2000, 5 + i % 6));
    wait_quiet(20000);
    check_idle();
    check_activity();

    // A second reset with writes stalled, events waiting and a shorter drain.
    csr_write(DRAIN_CYCLES, 32'd1024);
    cpl_ready_percent = 0;
    for (int i = 0; i < 6; i++)
      void'(post_random(1, 100, 40 + i));
    wait_quiet(4000);
    spad_ready_percent = 20;
    response_delay_min = 10;
    response_delay_max = 100;
    for (int i = 0; i < 20; i++)
      void'(post_random(300, 2500, 5 + i % 6));
    first_write = writes_accepted;
    while (writes_accepted < first_write + 60)
      cycles(1);
    off_edge();
    core_reset_pulse(core_tile_minimum());
    cpl_ready_percent = 100;
    spad_ready_percent = 85;
    wait_core_ready();
    wait_drain();
    cycles(300);
    check_error_flags();
    for (int i = 0; i < 20; i++)
      void'(post_random(1, 2000, 40 + i % 6));
    wait_quiet(20000);
    check_idle();
  endtask

  // TILE RESET
  task automatic run_tile_reset();
    logic [31:0] status;
    bit recovering_seen;
    int next;

    power_up(256);
    default_knobs();
    response_delay_min = 20;
    response_delay_max = 120;
    wait_drain();

    // Contexts busy, counted descriptors waiting, lines held in the flit layer.
    for (int i = 0; i < 8; i++)
      void'(post_random(2000, 2600, 30 + i));
    for (int i = 0; i < 10; i++)
      void'(post_random(100, 900, 30 + i));
    while (requests_issued < 50)
      cycles(1);
    flit_hold_all = 1'b1;
    cycles(10);
    tile_active_in_reset = 1'b1;
    next = make_get(700, 3, 60, 31);
    off_edge();
    tile_fall();
    #(5.0 * tile_period);
    post_queue.push_front(next);
    #(core_tile_minimum() - 5.0 * tile_period);
    tile_rise();
    recovering_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      csr_read(STATUS, status);
      if (status[RECOVERING])
        recovering_seen = 1'b1;
      cycles(40);
    end
    if (!recovering_seen)
      fail("STATUS never showed RECOVERING while lines of the cut gets were held");
    if (gets[next].posted)
      fail("a descriptor was taken during the recovery");
    if (flit_pending_lines == 0)
      fail("bench: no line held through the recovery");
    flit_hold_all = 1'b0;
    wait_posted(next);
    wait_quiet(20000);
    tile_active_in_reset = 1'b0;
    check_idle();
    check_counters(30, 39);

    // Events left in the completion FIFO at idle must not appear after a tile reset.
    cpl_ready_percent = 0;
    for (int i = 0; i < 5; i++)
      void'(post_random(1, 120, 100 + i));
    wait_quiet(4000);
    cycles(1000);
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    wait_core_ready();
    cpl_ready_percent = 100;
    cycles(500);
    for (int i = 0; i < 10; i++)
      void'(post_random(1, 900, 100 + i % 5));
    wait_quiet(8000);
    check_idle();
    check_counters(100, 104);
  endtask

  // TILE RESET IN THE DRAIN
  int drain_credit_edge = -1;
  int drain_header_edge = -1;

  // Edges count from the first one that samples core_rst_n high. The answers to
  // requests from before the core reset can arrive until the drain time has run from
  // the first initial credit, so no header may come earlier, whatever tile_rst_n does.
  task automatic watch_first_header();
    int edge_count = 0;
    drain_credit_edge = -1;
    drain_header_edge = -1;
    while (core_rst_n && drain_header_edge < 0) begin
      @(posedge core_clk);
      edge_count++;
      if (drain_credit_edge < 0 && flit_rsp_credit)
        drain_credit_edge = edge_count;
      if (flit_req_valid) begin
        drain_header_edge = edge_count;
        $display("first header after the core reset at edge %0d with tag %0d, first credit at edge %0d, drain %0d cycles",
                 edge_count, flit_req_tag, drain_credit_edge, drain_setting);
        if (drain_credit_edge < 0 || edge_count < drain_credit_edge + drain_setting)
          fail($sformatf("header with tag %0d offered at edge %0d after the core reset, before edge %0d (first credit at edge %0d and %0d drain cycles)",
                         flit_req_tag, edge_count, drain_credit_edge + drain_setting, drain_credit_edge,
                         drain_setting));
      end
    end
  endtask

  // Requests are left unanswered at a core reset, and new gets take their tags in
  // the drain. A tile reset 600 cycles after the first credit stops the contexts,
  // and the old answers arrive just after it.
  task automatic run_tile_reset_drain();
    logic [31:0] status;
    bit old_tag [256];
    int new_gets [$];
    int unanswered;
    int reused;

    power_up();
    default_knobs();
    wait_drain();

    // UNANSWERED REQUESTS
    request_ready_percent = 100;
    flit_hold_all = 1'b1;
    stale_hold = 1'b1;
    for (int c = 0; c < 4; c++)
      void'(post_random(20 * 1024, 40 * 1024, c));
    while (requests_issued < 100)
      cycles(1);
    off_edge();
    unanswered = u_flit.tags_waiting();
    for (int t = 0; t < 256; t++)
      old_tag[t] = u_flit.tag_waiting[t];
    core_reset_pulse(core_tile_minimum());
    fork
      watch_first_header();
    join_none
    flit_hold_all = 1'b0;

    // NEW GETS IN THE DRAIN
    while (!tile_desc_ready)
      cycles(1);
    for (int c = 20; c < 24; c++)
      new_gets.push_back(post_random(2 * 1024, 4 * 1024, c));
    foreach (new_gets[i])
      wait_posted(new_gets[i]);

    // TILE RESET AND LATE ANSWERS
    while (first_credit_cycle < 0 || core_cycle < first_credit_cycle + 600)
      cycles(1);
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    cycles(12);
    if (u_flit.stale_lines() == 0)
      fail("bench: no answer to a request from before the core reset is left after the tile reset");
    stale_hold = 1'b0;
    csr_read(STATUS, status);
    if (status[CORE_READY] || !status[DRAINING] || !status[RECOVERING])
      fail($sformatf("STATUS reads %h after a tile reset in the drain time", status));

    // RECOVERY
    wait_core_ready(8000);
    if (drain_header_edge < 0)
      fail("no header went out before the recovery ended");
    reused = 0;
    foreach (new_gets[i]) begin
      longint unsigned first_line = longint'(gets[new_gets[i]].remote >> 7);
      if (tag_of_line.exists(first_line) && old_tag[tag_of_line[first_line]])
        reused++;
    end
    $display("%0d requests unanswered at the core reset, %0d of 4 new gets sent line 0 under one of their tags",
             unanswered, reused);
    if (reused == 0)
      fail("bench: no new get took the tag of a request unanswered at the core reset");
    check_error_flags();
    check_counters(0, 3);
    check_counters(20, 23);

    // TRAFFIC AFTER THE RECOVERY
    default_knobs();
    for (int i = 0; i < 16; i++)
      void'(post_random(1, 4000, (i % 8 < 4 ? 0 : 20) + i % 4));
    wait_quiet(20000);
    check_idle();
    check_activity();
    check_counters(0, 3);
    check_counters(20, 23);
  endtask

  // RESETS ALONE
  task automatic background_traffic();
    while (traffic_on) begin
      if (post_queue.size() < 4)
        void'(post_random(1, 1500, $urandom_range(63)));
      cycles(8);
    end
  endtask

  // The models hold every port from stall cycles before the fall and let it go one
  // cycle of its own clock before the release, so that each port carries a transfer
  // in the first cycle after the reset ends. The AXI4-Lite master may drive valid
  // only after the release.
  task automatic reset_with_access(int which, int counter, bit at_idle, int stall);
    real length;
    int held;
    bit stray_sent;
    bit beat_expected;
    logic [31:0] data;
    logic [1:0] write_answer;
    logic [1:0] read_answer;

    length = (which == CFG_RESET) ? cfg_minimum() : core_tile_minimum();
    flit_hold_all = 1'b1;
    request_ready_percent = 0;
    spad_ready_percent = 0;
    cpl_ready_percent = 0;
    desc_gap_percent = 0;
    beat_gap_percent = 0;
    line_gap_percent = 0;
    tile_active_in_reset = 1'b1;
    held = random_get(1, 900, counter);
    stray_sent = 1'b0;
    beat_expected = 1'b0;
    cycles(stall);
    off_edge();
    resets_fall(which);
    fork
      begin
        #(length - tile_period);
        post_queue.push_front(held);
        cpl_ready_percent = 100;
      end
      begin
        #(length - core_period);
        flit_hold_all = 1'b0;
        u_flit.hurry();
        if (at_idle) begin
          stray_tags.push_back($urandom_range(255));
          stray_sent = 1'b1;
        end
        beat_expected = which != CORE_RESET && u_flit.credits > 0 && (stray_sent || flit_pending_lines > 0);
        request_ready_percent = 100;
        spad_ready_percent = 100;
      end
      begin
        #(length);
        resets_rise(which);
      end
    join

    // FIRST CYCLE
    fork
      begin
        @(posedge tile_clk);
        if (!tile_desc_valid || !tile_cpl_ready)
          fail($sformatf("bench: tile ports idle in the first tile_clk cycle after %s", reset_name(which)));
      end
      begin
        @(posedge core_clk);
        if (!spad_wr_ready || (which != CORE_RESET && !flit_req_ready))
          fail($sformatf("bench: ready inputs low in the first core_clk cycle after %s", reset_name(which)));
        if (beat_expected && !flit_rsp_valid)
          fail($sformatf("bench: no response beat in the first core_clk cycle after %s", reset_name(which)));
      end
      u_axil.write_and_read(CONTROL, 32'h1, COUNTER + 12'(4 * PROBE_COUNTER), write_answer, data, read_answer);
    join

    // Only cfg_rst_n leaves the core registers answering.
    if (write_answer != OKAY)
      fail($sformatf("CONTROL written in the first cfg_clk cycle after %s answered %0d", reset_name(which),
                     write_answer));
    if (which == CFG_RESET && (read_answer != OKAY || data != 32'(counter_value[PROBE_COUNTER])))
      fail($sformatf("counter %0d read in the first cfg_clk cycle after cfg_rst_n answered %0d with %h, expected %h",
                     PROBE_COUNTER, read_answer, data, 32'(counter_value[PROBE_COUNTER])));
    if (which != CFG_RESET && (read_answer != SLVERR || data != 0))
      fail($sformatf("counter %0d read in the first cfg_clk cycle after %s answered %0d with %h, expected SLVERR",
                     PROBE_COUNTER, reset_name(which), read_answer, data));
    if (which == CFG_RESET) begin
      csr_expect(CONTROL, 32'h1);
      csr_expect(DRAIN_CYCLES, 32'h800);
    end
    else
      wait_core_ready();
    if (which == CORE_RESET && stray_sent && first_credit_cycle < 0)
      fail("bench: no credit returned for the stray after core_rst_n");
    wait_posted(held);
    tile_active_in_reset = 1'b0;
  endtask

  task automatic run_resets_alone();
    int order [] = '{CORE_RESET, CFG_RESET, TILE_RESET};

    power_up(1024);
    default_knobs();
    wait_drain();

    // EACH RESET AT IDLE
    // Events wait in the completion FIFO, and the gates are closed.
    foreach (order[i]) begin
      int which = order[i];
      csr_write(COUNTER + 12'(4 * PROBE_COUNTER), 32'h5A5A_0000 + 32'(i));
      set_counter(PROBE_COUNTER, 32'h5A5A_0000 + 32'(i));
      cpl_ready_percent = 0;
      for (int k = 0; k < 3; k++)
        void'(post_random(1, 400, 100 + k));
      wait_quiet(4000);
      cycles(300);
      reset_with_access(which, 110 + i, 1'b1, 0);
      default_knobs();
      if (which == CFG_RESET)
        csr_write(DRAIN_CYCLES, 32'd1024);
      wait_drain();
      for (int k = 0; k < 6; k++)
        void'(post_random(1, 1200, 100 + k % 3));
      wait_quiet(10000);
      check_idle();
      check_counters(100, 102);
      check_counters(110 + i, 110 + i);
      check_counters(PROBE_COUNTER, PROBE_COUNTER);
      if (which != TILE_RESET)
        check_activity();
    end

    // EACH RESET IN TRAFFIC
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    foreach (order[i]) begin
      int which = order[i];
      csr_write(COUNTER + 12'(4 * PROBE_COUNTER), 32'hA5A5_0000 + 32'(i));
      set_counter(PROBE_COUNTER, 32'hA5A5_0000 + 32'(i));
      cycles($urandom_range(1500, 400));
      reset_with_access(which, 120 + i, 1'b0, $urandom_range(60, 10));
      default_knobs();
      if (which == CFG_RESET)
        csr_write(DRAIN_CYCLES, 32'd1024);
      wait_drain();
      cycles(1000);
    end

    // TILE RESET WITH ENABLE CLEAR
    // Each context still sends the line of the tag it holds, so recovery can end.
    csr_write(CONTROL, 32'h0);
    cycles($urandom_range(60, 2));
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    wait_core_ready();
    csr_write(CONTROL, 32'h1);
    cycles(500);
    traffic_on = 1'b0;
    wait_quiet(20000);
    check_idle();
    check_counters(0, 63);
    check_counters(120, 122);
  endtask

  // RESETS RANDOM
  // Points of a sweep lie closer than the fastest clock's period, so each reset
  // kind meets every cycle of both clocks.
  function automatic real sweep_step();
    return 0.45 * (core_period < tile_period ? core_period : tile_period);
  endfunction

  task automatic run_resets_random();
    int sets [] = '{CORE_RESET, TILE_RESET, CFG_RESET, CORE_RESET | TILE_RESET, CORE_RESET | CFG_RESET,
                    TILE_RESET | CFG_RESET, CORE_RESET | TILE_RESET | CFG_RESET,
                    CORE_RESET | TILE_RESET | CFG_RESET};
    real span;
    int points;
    int outcomes;
    int events;

    power_up(32'h800, 1'b1);
    default_knobs();

    // EVERY SET OF RESETS FROM A RANDOM STATE
    sets.shuffle();
    // Every other round spreads the falls over 150 cycles, so one reset can meet
    // another's sweep or recovery.
    foreach (sets[round]) begin
      int which = sets[round];
      int used [$];
      real spread = core_period * (round % 2 ? 150.0 : 2.0);
      wait_drain();
      for (int i = 0; i < 12; i++)
        used.push_back(gets[post_random(1, 2000, $urandom_range(255))].counter);
      cycles($urandom_range(1200, 300));
      off_edge();
      tile_stretch = tile_period * $urandom_range(999) / 1000.0;
      fork
        if (which & CORE_RESET) begin
          #(spread * $urandom_range(1000) / 1000.0);
          core_reset_pulse(core_tile_minimum());
        end
        if (which & TILE_RESET) begin
          #(spread * $urandom_range(1000) / 1000.0);
          tile_reset_pulse(core_tile_minimum());
        end
        if (which & CFG_RESET) begin
          #(spread * $urandom_range(1000) / 1000.0);
          cfg_reset_pulse(cfg_minimum());
        end
      join
      wait_core_ready();
      wait_quiet(20000);
      check_idle();
      foreach (used[i])
        check_counters(used[i], used[i]);
      if (!(which & TILE_RESET))
        check_activity();
    end
    wait_drain();
    csr_write(DRAIN_CYCLES, 32'd300);

    // A RESET IN EACH CYCLE OF A DESCRIPTOR CROSSING
    // The sweep runs from the tile's write past the first header and the return of
    // the freed entry to the tile side.
    desc_gap_percent = 0;
    response_delay_min = 4;
    response_delay_max = 12;
    span = 17.0 * core_period + 4.0 * tile_period;
    points = int'(span / sweep_step()) + 1;
    outcomes = 0;
    for (int step = 0; step < points; step++) begin
      int id;
      int counter = step % 128;
      wait_drain();
      id = post_random(1, 400, counter);
      wait_posted(id);
      #(step * sweep_step());
      outcomes += gets[id].lines_requested > 0;
      reset_pulse(step % 2 ? CORE_RESET : TILE_RESET);
      wait_core_ready();
      check_counters(counter, counter);
      wait_quiet(4000);
    end
    $display("descriptor crossing sweep: %0d points, %0d with a line requested before the reset", points, outcomes);

    // A RESET IN EACH CYCLE OF A COMPLETION CROSSING
    // The sweep runs from the last write past the event on tile_cpl_* and the return
    // of the read pointer to the core side.
    cpl_ready_percent = 100;
    span = 12.0 * core_period + 5.0 * tile_period;
    points = int'(span / sweep_step()) + 1;
    outcomes = 0;
    for (int step = 0; step < points; step++) begin
      int id;
      int counter = 128 + step % 128;
      wait_drain();
      id = post_random(1, 100, counter);
      wait_complete(id);
      events = events_delivered;
      #(step * sweep_step());
      outcomes += events_delivered > events;
      reset_pulse(step % 2 ? CORE_RESET : TILE_RESET);
      wait_core_ready();
      check_counters(counter, counter);
      wait_quiet(4000);
    end
    $display("completion crossing sweep: %0d points, %0d with the event taken before the reset", points, outcomes);
    wait_drain();
    for (int i = 0; i < 20; i++)
      void'(post_random(1, 1500, $urandom_range(255)));
    wait_quiet(20000);
    check_idle();
  endtask

  // MERGE TWO
  task automatic run_merge_two();
    int earlier;
    int id;
    int words = 0;
    int writes = 0;
    int singles [$];
    int tag_zero_get = -1;

    power_up(256);
    default_knobs();
    request_ready_percent = 100;
    response_delay_min = 3;
    response_delay_max = 3;
    beat_gap_percent = 0;
    line_gap_percent = 0;
    spad_ready_percent = 100;
    in_order_responses = 1'b1;
    wait_drain();

    earlier = double_line_writes;
    id = make_get(130, 0, 32, 1);
    post(id);
    wait_quiet(3000);
    if (double_line_writes == earlier)
      fail("remote 0, scratchpad 32, length 130 completed its two lines in separate writes");
    check_counters(1, 1);

    // Short last lines at many rotations, in order, reversed and under backpressure.
    for (int pass = 0; pass < 3; pass++) begin
      in_order_responses = pass != 1;
      spad_ready_percent = pass == 2 ? 50 : 100;
      for (int i = 0; i < 16; i++) begin
        int remote_offset = $urandom_range(127);
        int spad_offset = $urandom_range(63);
        int lines = 1 + $urandom_range(4);
        int tail = 1 + $urandom_range(40);
        id = make_get(128 * lines - remote_offset + tail, remote_offset, spad_offset, 2 + i);
        post(id);
        if (pass == 0) begin
          wait_quiet(3000);
          words += int'((gets[id].spad + 32'(gets[id].length) - 32'd1) >> 6) - int'(gets[id].spad >> 6) + 1;
          writes += gets[id].writes;
        end
      end
      wait_quiet(10000);

      // In order, back to back and never stalled, nearly every word is written once.
      if (pass == 0) begin
        $display("%0d writes for %0d scratchpad words", writes, words);
        if (writes > words + 2)
          fail($sformatf("%0d writes for %0d scratchpad words with the lines in order", writes, words));
      end
    end
    $display("%0d writes completed two lines", double_line_writes);

    // SPLIT DESCRIPTORS
    // A get carried on by another on the same counter, with the lines back to back:
    // the tail of the first and the head of the second leave in separate writes.
    in_order_responses = 1'b1;
    spad_ready_percent = 100;
    for (int trial = 0; trial < 12; trial++) begin
      int remote_offset = 1 + $urandom_range(126);
      int spad_offset = (remote_offset + 1 + $urandom_range(62)) % 64;
      int head = make_get(128 - remote_offset, remote_offset, spad_offset, 20 + trial % 4);
      int rest = make_follower(head, 128 * (1 + $urandom_range(2)) - $urandom_range(60));
      flit_hold[head] = 1'b1;
      flit_hold[rest] = 1'b1;
      post(head);
      post(rest);
      wait_requested(rest, gets[rest].lines);
      cycles(10);
      flit_hold[head] = 1'b0;
      flit_hold[rest] = 1'b0;
      wait_quiet(3000);
    end

    // TAG 0 BEHIND LAST LINES
    // A last line's tag entry holds tag 0 in its successor field. Single-line gets
    // wait behind a stalled scratchpad and the one under tag 0 lands last, so it
    // must also leave last.
    spad_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      id = get_of_lines(1, 24);
      flit_hold[id] = 1'b1;
      singles.push_back(id);
      post(id);
    end
    foreach (singles[i])
      wait_requested(singles[i], 1);
    cycles(10);

    foreach (singles[i])
      if (tag_of_line[longint'(gets[singles[i]].remote >> 7)] == 0)
        tag_zero_get = singles[i];
    if (tag_zero_get < 0)
      fail("bench: no single-line get was requested under tag 0");

    foreach (singles[i])
      if (singles[i] != tag_zero_get)
        flit_hold[singles[i]] = 1'b0;
    while (flit_pending_lines > 1)
      cycles(1);
    cycles(20);

    flit_hold[tag_zero_get] = 1'b0;
    while (flit_pending_lines > 0)
      cycles(1);
    cycles(20);
    if (landed_lines.size() != singles.size())
      fail($sformatf("bench: %0d lines wait for the scratchpad, %0d expected", landed_lines.size(), singles.size()));

    spad_ready_percent = 100;
    wait_quiet(3000);
    check_idle();
    check_counters(1, 24);
  endtask

  // STRAYS
  task automatic run_strays();
    int tags [] = '{0, 37, 127, 128, 255};
    int batch [$];
    int early [$];
    int stray_count = 0;

    power_up(256);
    default_knobs();
    wait_drain();

    // AT IDLE
    foreach (tags[i]) begin
      beat_gap_percent = i % 2 ? 100 : 0;
      beat_gap_max = 1;
      cycles(300);
      stray_tags.push_back(tags[i]);
      cycles(100);
      if (flit_credits != 64)
        fail($sformatf("stray line with tag %0d did not return its credit", tags[i]));
      check_error_flags();
    end
    csr_expect(RESPONSE_COUNT, 32'(lines_sent));
    csr_expect(WRITE_COUNT, 32'h0);

    // IN TRAFFIC
    default_knobs();
    flit_hold_all = 1'b1;
    for (int i = 0; i < 16; i++)
      batch.push_back(post_random(128, 1200, 50 + i % 4));
    while (requests_issued < 40)
      cycles(1);
    csr_write(CONTROL, 32'h0);
    cycles(100);
    flit_hold_all = 1'b0;
    foreach (batch[i])
      if (i < 8)
        early.push_back(batch[i]);
      else
        flit_hold[batch[i]] = 1'b1;
    cycles(400);
    foreach (early[i]) begin
      int id = early[i];
      for (int line = 0; line < gets[id].lines_requested; line++) begin
        longint unsigned remote_line = longint'(gets[id].remote >> 7) + line;
        if (stray_count < 12 && line_bytes_left[remote_line] == 0) begin
          stray_tags.push_back(tag_of_line[remote_line]);
          stray_count++;
        end
      end
    end
    if (stray_count == 0)
      fail("bench: no freed tag to send as a stray");
    foreach (batch[i])
      flit_hold[batch[i]] = 1'b0;
    cycles(200);
    csr_write(CONTROL, 32'h1);
    wait_quiet(20000);
    check_idle();

    // ZERO LENGTH
    void'(post_random(1, 300, 60));
    post(make_get(0, 5, 5, 60));
    zero_length_posted++;
    void'(post_random(1, 300, 60));
    post(make_get(0, 0, 0, 61));
    zero_length_posted++;
    wait_quiet(4000);
    cycles(200);
    check_counters(60, 61);
    check_idle();
    check_activity();
  endtask

  // GATING
  task automatic run_gating();
    logic [31:0] data;
    int id;
    int first_request;

    power_up();
    default_knobs();
    wait_drain();

    // A DESCRIPTOR AT IDLE
    cycles(1000);
    idle_window_check(600.0);
    id = post_random(500, 900, 3);
    wait_quiet(4000);

    // A RESPONSE AT IDLE
    for (int gap = 0; gap < 2; gap++) begin
      beat_gap_percent = gap ? 100 : 0;
      beat_gap_max = 1;
      id = post_random(128, 400, 4);
      flit_hold[id] = 1'b1;
      wait_requested(id, gets[id].lines);
      cycles(200);
      idle_window_check(1000.0);
      flit_hold[id] = 1'b0;
      wait_quiet(4000);
    end

    // A STRAY AT IDLE
    cycles(1000);
    stray_tags.push_back(200);
    cycles(100);
    check_error_flags();

    // CSR ACCESS AT IDLE
    cycles(1000);
    csr_write(COUNTER + 12'(4 * 77), 32'h55);
    set_counter(77, 32'h55);
    cycles(1000);
    check_counters(77, 77);
    cycles(1000);
    check_event_count();

    // CORE RESET WITH EVERY GATE CLOSED
    cycles(1000);
    csr_write(DRAIN_CYCLES, 32'd200);
    cycles(1000);
    off_edge();
    core_reset_pulse(core_tile_minimum());
    wait_core_ready();
    check_counters(77, 77);
    wait_drain();
    for (int i = 0; i < 10; i++)
      void'(post_random(1, 1200, 77 + i % 3));
    wait_quiet(10000);

    // ALL RESETS WITH EVERY GATE CLOSED
    cycles(1500);
    off_edge();
    fork
      core_reset_pulse(cfg_minimum());
      tile_reset_pulse(cfg_minimum());
      cfg_reset_pulse(cfg_minimum());
    join
    wait_core_ready();
    csr_write(DRAIN_CYCLES, 32'd200);
    wait_drain();
    cycles(300);
    idle_window_check(500.0);
    for (int i = 0; i < 10; i++)
      void'(post_random(1, 1200, i));
    wait_quiet(10000);
    check_idle();

    // TEST MODE
    // Every clock root takes scan_clk and every reset bypasses its synchronizer. The
    // models follow scan_clk as well, so traffic runs as in functional mode.
    off_edge();
    core_fall();
    tile_fall();
    cfg_fall();
    cycles(16);
    scan_clocks = 1'b1;
    core_period = 10.0;
    tile_period = 10.0;
    test_mode = 1'b1;
    resets_bypassed = 1'b1;
    cycles(16);
    power_up(256);
    wait_drain();
    for (int i = 0; i < 8; i++)
      void'(post_random(1, 1200, 90 + i % 4));
    wait_quiet(10000);
    check_idle();
    check_activity();
    check_counters(90, 93);

    // TEST MODE TILE RESET WITH EVENTS WAITING
    cpl_ready_percent = 0;
    for (int i = 0; i < 4; i++)
      void'(post_random(1, 300, 94 + i));
    wait_quiet(4000);
    cycles(200);
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    wait_core_ready();
    cpl_ready_percent = 100;
    for (int i = 0; i < 6; i++)
      void'(post_random(1, 900, 94 + i % 4));
    wait_quiet(8000);
    check_idle();

    // TEST MODE CORE RESET IN TRAFFIC
    first_request = requests_issued;
    for (int i = 0; i < 8; i++)
      void'(post_random(300, 1500, 90 + i % 4));
    while (requests_issued < first_request + 30)
      cycles(1);
    off_edge();
    core_reset_pulse(core_tile_minimum());
    wait_core_ready();
    wait_drain();
    for (int i = 0; i < 6; i++)
      void'(post_random(1, 1200, 90 + i % 4));
    wait_quiet(10000);
    check_idle();
    check_activity();

    // BACK TO FUNCTIONAL MODE
    // The clocks change source only while all three resets are low, and they stay low
    // for the next test of a list, whose power_up releases them.
    off_edge();
    core_fall();
    tile_fall();
    cfg_fall();
    cycles(16);
    test_mode = 1'b0;
    resets_bypassed = 1'b0;
    scan_clocks = 1'b0;
    core_period = functional_core_period;
    tile_period = functional_tile_period;
    cycles(16);
  endtask

  // QUIESCE
  // Every get here has a counter of its own, so each one ends in exactly one event
  // and the bench knows when nothing is held.
  string quiesce_cases = "abcde";
  int quiesce_counter = 0;
  int quiesce_first_get = 0;             // gets of earlier tests in a list are not judged
  int busy_judged = 0;

  function automatic bit quiesce_case(byte name);
    foreach (quiesce_cases[i])
      if (quiesce_cases[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int quiesce_get(int lines);
    int id = get_of_lines(lines, quiesce_counter);
    quiesce_counter++;
    return id;
  endfunction

  // Time for an accepted descriptor, or a taken event, to reach STATUS.BUSY.
  function automatic real crossing_time();
    return 2.0 * tile_period + 4.0 * core_period;
  endfunction

  // Gets accepted on tile_desc_* by the given time whose lines or event are not done.
  function automatic int gets_held(realtime accepted_by);
    int held = 0;
    foreach (gets[i])
      if (i >= quiesce_first_get && gets[i].posted && gets[i].dead == LIVE && gets[i].length > 0 &&
          gets[i].post_time <= accepted_by && (!gets[i].complete || event_count[gets[i].counter] == 0))
        held++;
    return held;
  endfunction

  function automatic string held_summary(realtime accepted_by);
    int lines_open = 0;
    int events_open = 0;
    foreach (gets[i])
      if (i >= quiesce_first_get && gets[i].posted && gets[i].dead == LIVE && gets[i].length > 0 &&
          gets[i].post_time <= accepted_by) begin
        if (!gets[i].complete)
          lines_open++;
        else if (event_count[gets[i].counter] == 0)
          events_open++;
      end
    return $sformatf("work is held (accepted gets with lines to write %0d, events not taken by the tile %0d)",
                     lines_open, events_open);
  endfunction

  // A read is judged only when the same work was held from its start to its answer.
  task automatic expect_busy(string situation);
    logic [31:0] status;
    realtime start = $realtime;
    int held_at_start = gets_held(start - crossing_time());
    csr_read(STATUS, status);
    if (held_at_start == 0 || gets_held(start - crossing_time()) == 0)
      return;
    busy_judged++;
    if (!status[BUSY])
      fail($sformatf("quiesce %s: STATUS.BUSY reads 0 (STATUS %h) while %s", situation, status,
                     held_summary(start - crossing_time())));
  endtask

  task automatic expect_not_busy(string situation);
    logic [31:0] status;
    realtime start = $realtime;
    if (post_queue.size() > 0 || u_tile.holding() || gets_held(start) > 0)
      fail($sformatf("bench: quiesce %s expects idle but %s", situation, held_summary(start)));
    csr_read(STATUS, status);
    if (status[BUSY] && last_event_time < 0.0)
      fail($sformatf("quiesce %s: STATUS.BUSY reads 1 (STATUS %h) with nothing posted", situation, status));
    else if (status[BUSY])
      fail($sformatf("quiesce %s: STATUS.BUSY still reads 1 (STATUS %h) %0.2f ns after the tile took the last event",
                     situation, status, start - last_event_time));
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_all_taken(int limit);
    int waited = 0;
    while (post_queue.size() > 0 || u_tile.holding() || gets_held($realtime) > 0) begin
      cycles(8);
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("quiesce: %s after %0d cycles", held_summary($realtime), limit));
        return;
      end
    end
  endtask

  // Lets the tile take every event, then reads BUSY once the last take has had time to cross.
  task automatic drain_and_expect_idle(string situation, int ready_percent = 100);
    cpl_ready_percent = ready_percent;
    wait_all_taken(20000);
    wait_until(last_event_time + crossing_time());
    expect_not_busy(situation);
  endtask

  // Descriptors queued behind contexts that CONTROL.ENABLE keeps from issuing, and
  // single descriptors read at every phase just after the crossing time.
  task automatic quiesce_descriptor();
    int fillers [$];
    int queued [$];
    int judged;
    int points;

    // BEHIND STOPPED CONTEXTS
    // Sixteen fillers occupy every context that a legal build can have, so the
    // descriptors after them stay in the descriptor FIFO.
    desc_gap_percent = 0;
    cpl_ready_percent = 0;
    judged = busy_judged;
    csr_write(CONTROL, 32'h0);
    for (int i = 0; i < 16; i++)
      fillers.push_back(quiesce_get(2));
    for (int i = 0; i < 4; i++)
      queued.push_back(quiesce_get(1 + $urandom_range(2)));
    foreach (fillers[i])
      post(fillers[i]);
    foreach (queued[i])
      post(queued[i]);
    foreach (queued[i])
      wait_posted(queued[i]);
    wait_until($realtime + crossing_time());
    for (int i = 0; i < 4; i++) begin
      expect_busy("case a, descriptors queued behind stopped contexts");
      cycles(100);
    end
    foreach (fillers[i])
      if (gets[fillers[i]].lines_requested != 0)
        fail("lines requested while CONTROL.ENABLE was clear");

    // THROUGH THE WORK
    csr_write(CONTROL, 32'h1);
    foreach (queued[i])
      while (!gets[queued[i]].complete)
        expect_busy("case a, queued descriptors being split and written");
    foreach (fillers[i])
      wait_complete(fillers[i]);
    cycles(100);
    for (int i = 0; i < 3; i++) begin
      expect_busy("case a, every line written and the events of the descriptors not taken");
      cycles(100);
    end
    drain_and_expect_idle("case a, after the queued descriptors", 80);
    if (busy_judged == judged)
      fail("bench: quiesce case a judged no read of STATUS");

    // AT EACH PHASE AFTER THE CROSSING TIME
    judged = busy_judged;
    points = int'(8.0 * core_period / sweep_step()) + 1;
    for (int step = 0; step < points; step++) begin
      int id = quiesce_get(1 + $urandom_range(2));
      cpl_ready_percent = 0;
      post(id);
      wait_posted(id);
      wait_until(gets[id].post_time + crossing_time() + step * sweep_step());
      expect_busy($sformatf("case a, %0.2f ns after get %0d was accepted on tile_desc_*", $realtime - gets[id].post_time,
                            id));
      wait_complete(id);
      cycles(50);
      expect_busy($sformatf("case a, get %0d written and its event not taken", id));
      drain_and_expect_idle($sformatf("case a, after get %0d", id));
    end
    if (busy_judged < judged + 2 * points)
      fail($sformatf("bench: quiesce case a judged %0d of %0d reads of STATUS", busy_judged - judged, 2 * points));
  endtask

  // More zeros than the completion FIFO holds, so the later ones stay pending-event bits.
  task automatic quiesce_pending();
    int ids [$];
    int judged;

    cpl_ready_percent = 0;
    desc_gap_percent = 0;
    for (int i = 0; i < 16; i++)
      ids.push_back(quiesce_get(1 + $urandom_range(3)));
    foreach (ids[i])
      post(ids[i]);
    foreach (ids[i])
      wait_complete(ids[i]);
    cycles(300);
    check_event_count(8);
    judged = busy_judged;
    for (int i = 0; i < 4; i++) begin
      expect_busy("case b, zeros waiting as pending-event bits behind a full completion FIFO");
      cycles(200);
    end
    if (busy_judged != judged + 4)
      fail("bench: quiesce case b judged no read of STATUS");
    drain_and_expect_idle("case b, after the pending events");
    foreach (ids[i])
      if (event_count[gets[ids[i]].counter] != 1)
        fail($sformatf("quiesce case b: counter %0d gave %0d events for one zero", gets[ids[i]].counter,
                       event_count[gets[ids[i]].counter]));
  endtask

  // A few events in the completion FIFO, taken one at a time.
  task automatic quiesce_completion();
    int ids [$];
    int delivered;
    int judged;

    cpl_ready_percent = 0;
    desc_gap_percent = 0;
    for (int i = 0; i < 3; i++)
      ids.push_back(quiesce_get(1 + $urandom_range(2)));
    foreach (ids[i])
      post(ids[i]);
    foreach (ids[i])
      wait_complete(ids[i]);
    cycles(200);
    judged = busy_judged;
    cpl_takes_left = 0;
    cpl_ready_percent = 100;
    for (int left = ids.size(); left > 0; left--) begin
      int waited = 0;
      expect_busy($sformatf("case c, %0d of %0d events in the completion FIFO", left, ids.size()));
      cycles(100);
      expect_busy($sformatf("case c, %0d of %0d events in the completion FIFO", left, ids.size()));
      delivered = events_delivered;
      cpl_takes_left = 1;
      while (events_delivered == delivered && waited < 1000) begin
        cycles(1);
        waited++;
      end
      if (events_delivered == delivered)
        fail($sformatf("quiesce case c: no event on tile_cpl_* with %0d of %0d events not taken", left, ids.size()));
    end
    wait_until(last_event_time + crossing_time());
    expect_not_busy("case c, after the tile took the last event");
    cpl_takes_left = -1;
    if (busy_judged != judged + 2 * ids.size())
      fail($sformatf("bench: quiesce case c judged %0d of %0d reads of STATUS", busy_judged - judged, 2 * ids.size()));
  endtask

  // PENDING BITS ALONE
  // A tile reset empties the completion FIFO and keeps the pending bits until the sweep
  // at the end of recovery, which starts only after the release. With every line written
  // the pending bits are then all that BUSY counts for as long as tile_rst_n is low.
  // Zeros that all fit in the FIFO leave no pending bit, and BUSY reads 0 instead.
  task automatic quiesce_pending_alone();
    for (int pass = 0; pass < 2; pass++) begin
      int ids [$];
      logic [31:0] status;
      bit pending = pass == 0;
      cpl_ready_percent = 0;
      desc_gap_percent = 0;
      for (int i = 0; i < (pending ? 12 : 3); i++)
        ids.push_back(quiesce_get(1 + $urandom_range(2)));
      foreach (ids[i])
        post(ids[i]);
      foreach (ids[i])
        wait_complete(ids[i]);
      cycles(300);
      off_edge();
      tile_fall();
      cycles(40);
      for (int read = 0; read < 3; read++) begin
        csr_read(STATUS, status);
        if (!status[RECOVERING] || status[BUSY] != pending)
          fail($sformatf("quiesce case e: STATUS reads %h during tile_rst_n with %0d zeros, %s", status, ids.size(),
                         pending ? "pending bits held behind the emptied FIFO" : "every event in the emptied FIFO"));
        cycles(60);
      end
      tile_rise();
      wait_core_ready();
      quiesce_first_get = gets.size();
    end
    cpl_ready_percent = 100;
  endtask

  // Counter sweep after a core reset
  task automatic quiesce_sweep();
    logic [31:0] status;

    // The sweep runs from about edge 7 to edge 134 after the release, and a read
    // started 30 cycles in is sampled well inside it.
    off_edge();
    core_reset_pulse(core_tile_minimum());
    cycles(30);
    csr_read(STATUS, status);
    if (status[CORE_READY])
      fail($sformatf("quiesce case d: STATUS reads %h 30 cycles after core_rst_n rose", status));
    else if (!status[BUSY])
      fail($sformatf("quiesce case d: STATUS.BUSY reads 0 (STATUS %h) during the counter sweep after core_rst_n",
                     status));
    wait_core_ready();
    wait_drain();
  endtask

  task automatic run_quiesce();
    void'($value$plusargs("quiesce_case=%s", quiesce_cases));
    quiesce_first_get = gets.size();
    power_up(256);
    default_knobs();
    wait_drain();
    cycles(200);
    expect_not_busy("at idle after the drain");

    if (quiesce_case("a"))
      quiesce_descriptor();
    if (quiesce_case("b"))
      quiesce_pending();
    if (quiesce_case("c"))
      quiesce_completion();
    if (quiesce_case("e"))
      quiesce_pending_alone();
    default_knobs();
    check_idle();
    check_activity();
    if (quiesce_case("d"))
      quiesce_sweep();
    check_idle();
  endtask

  // EVENT LOST
  // Each case reads ERROR once the core is ready again and leaves it clear, unless
  // it says otherwise. The gets are single lines on counters of their own.
  localparam int LOST_NO = 0;
  localparam int LOST_YES = 1;
  localparam int LOST_EITHER = 2;

  int lost_counter = 0;

  function automatic int lost_get(int lines);
    int id = get_of_lines(lines, lost_counter);
    lost_counter = (lost_counter + 1) % PROBE_COUNTER;
    return id;
  endfunction

  // Zeros whose events wait in the completion FIFO, and past 8 in the pending map.
  task automatic hold_events(int count);
    int ids [$];
    cpl_ready_percent = 0;
    for (int i = 0; i < count; i++) begin
      ids.push_back(lost_get(1));
      post(ids[i]);
    end
    foreach (ids[i])
      wait_complete(ids[i]);
    cycles(100);
  endtask

  // The reset model in tile_fall must agree with the case.
  task automatic expect_lost(string name, int lost, bit keep = 1'b0);
    string allowed [3] = '{"00000000", "00000008", "00000000 or 00000008"};
    string model [2] = '{"clear", "set"};
    logic [31:0] value;
    csr_read(ERROR, value);
    if (value[31:4] != 0 || value[2:0] != 0 || (lost == LOST_NO && value[3]) || (lost == LOST_YES && !value[3]))
      fail($sformatf("event_lost case %s: ERROR reads %h, expected %s", name, value, allowed[lost]));
    else if ((value[3] && !error_may[ERROR_EVENT_LOST]) || (!value[3] && error_must[ERROR_EVENT_LOST]))
      fail($sformatf("bench: event_lost case %s: ERROR reads %h, the reset model expected bit 3 %s", name, value,
                     model[error_must[ERROR_EVENT_LOST]]));
    if (keep)
      return;
    if (value != 0) begin
      csr_write(ERROR, value);
      csr_expect(ERROR, 32'h0);
    end
    error_must = '0;
    error_may = '0;
  endtask

  // Write of ones to ERROR and read of ERROR presented in the first cfg_clk cycle after
  // the release. The core side is not ready, so both get SLVERR and the read data is 0.
  task automatic release_access(string name);
    logic [1:0] write_answer;
    logic [31:0] data;
    logic [1:0] read_answer;
    u_axil.write_and_read(ERROR, 32'hF, ERROR, write_answer, data, read_answer);
    if (write_answer != SLVERR || read_answer != SLVERR || data != 0)
      fail($sformatf("event_lost case %s: write and read of ERROR in the first cfg_clk cycle after the release answered %0d and %0d with %h, expected SLVERR for both with data 0",
                     name, write_answer, read_answer, data));
  endtask

  task automatic lost_tile_reset();
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    wait_core_ready();
  endtask

  // NOTHING TO LOSE
  // A get cut with lines in flight keeps its counter above zero, because its later
  // lines are never requested. A second tile reset falls in the recovery of the first.
  task automatic lost_nothing();
    logic [31:0] status;
    int id;

    lost_tile_reset();
    expect_lost("idle", LOST_NO);

    id = lost_get(64);
    flit_hold[id] = 1'b1;
    post(id);
    wait_requested(id, 8);
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    cycles(30);
    csr_read(STATUS, status);
    if (!status[RECOVERING])
      fail($sformatf("bench: event_lost case cut get: STATUS reads %h with lines of the cut get held", status));
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    cycles(30);
    flit_hold[id] = 1'b0;
    wait_core_ready();
    expect_lost("cut get, lines in flight, counter above zero, second tile reset in the recovery", LOST_NO);
    if (gets[id].lines_done == 0)
      fail("bench: event_lost case cut get: no line of the cut get landed in the recovery");
  endtask

  // EACH KIND OF LOSS
  task automatic lost_each_kind();
    int id;

    // Events in the completion FIFO
    hold_events(3);
    lost_tile_reset();
    expect_lost("completion FIFO, 3 events", LOST_YES, 1'b1);

    lost_tile_reset();
    expect_lost("tile reset with nothing to lose after a loss", LOST_YES, 1'b1);
    csr_write(ERROR, 32'h0);
    expect_lost("write of 0", LOST_YES, 1'b1);
    csr_write(ERROR, 32'h7);
    expect_lost("write of 0x7", LOST_YES, 1'b1);
    csr_write(ERROR, 32'h8);
    error_must = '0;
    error_may = '0;
    expect_lost("write of 1 to bit 3", LOST_NO);
    cpl_ready_percent = 100;
    cycles(200);

    // Pending-event bits behind a full completion FIFO
    hold_events(12);
    check_event_count(8);
    lost_tile_reset();
    expect_lost("pending map, 8 events in the completion FIFO and 4 more zeros", LOST_YES);
    cpl_ready_percent = 100;
    cycles(200);

    // Zero in the recovery, with the completion FIFO and the pending map empty
    wait_events(4000);
    cycles(100);
    id = lost_get(2);
    flit_hold[id] = 1'b1;
    post(id);
    wait_requested(id, gets[id].lines);
    cycles(20);
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    cycles(10);
    flit_hold[id] = 1'b0;
    wait_core_ready();
    if (!gets[id].complete)
      fail($sformatf("bench: event_lost case recovery zero: get %0d has %0d of %0d lines written", id,
                     gets[id].lines_done, gets[id].lines));
    expect_lost("zero in the recovery", LOST_YES);
  endtask

  // TAKEN BEFORE THE FALL
  // Events taken at a tile_clk edge before tile_rst_n falls have reached the tile.
  task automatic lost_taken_first();
    real offsets [] = '{0.02, 0.3 * core_period, 0.7 * core_period};
    cpl_ready_percent = 100;
    desc_gap_percent = 0;
    foreach (offsets[i]) begin
      int earlier = events_delivered;
      longint limit = core_cycle + 2000;
      int id = lost_get(1);
      post(id);
      wait (events_delivered > earlier || core_cycle > limit);
      if (events_delivered == earlier) begin
        fail($sformatf("event_lost case taken before the fall: no event for get %0d", id));
        return;
      end
      #(offsets[i]);
      tile_reset_pulse(core_tile_minimum());
      wait_core_ready();
      expect_lost($sformatf("event taken %0.2f ns before tile_rst_n fell", offsets[i]), LOST_NO);
      if (events_delivered != earlier + 1)
        fail($sformatf("event_lost case taken before the fall: %0d events for one zero", events_delivered - earlier));
    end
  endtask

  // TILE RESET IN THE SWEEP
  // With nothing outstanding the sweep of the first reset runs from a few cycles after
  // its release.
  task automatic lost_in_sweep();
    logic [31:0] status;
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    cycles(30);
    csr_read(STATUS, status);
    if (status[CORE_READY] || !status[RECOVERING])
      fail($sformatf("bench: event_lost case tile reset in the sweep: STATUS reads %h 30 cycles after the release", status));
    off_edge();
    tile_reset_pulse(core_tile_minimum());
    wait_core_ready();
    expect_lost("tile reset in the sweep of another", LOST_NO);
  endtask

  // FIRST ACCESS AFTER EACH RELEASE AND THE CORE RESET
  task automatic lost_releases();
    // Tile reset: the refused write leaves the bit set.
    hold_events(2);
    off_edge();
    tile_fall();
    #(core_tile_minimum());
    tile_rise();
    release_access("tile reset release");
    wait_core_ready();
    expect_lost("after the access refused at the tile reset release", LOST_YES, 1'b1);

    // Core reset: clears the bit.
    off_edge();
    core_fall();
    #(core_tile_minimum());
    core_rise();
    release_access("core reset release");
    wait_core_ready();
    expect_lost("core reset after a loss", LOST_NO);
    cpl_ready_percent = 100;
    wait_drain();
  endtask

  // TILE RESET AROUND A CORE RESET
  // The tile reset falls from 2 core cycles before core_rst_n to 2 cycles after its
  // release. The core reset clears whatever the tile reset sets, and sets nothing itself.
  task automatic lost_core_sweep();
    real start = -2.0 * core_period;
    real span = core_tile_minimum() + 4.0 * core_period;
    int points = int'(span / sweep_step()) + 2;
    for (int step = 0; step < points; step++) begin
      real offset = step == 0 ? 0.0 : start + (step - 1) * sweep_step();
      hold_events(2);
      off_edge();
      fork
        begin
          if (offset < 0.0)
            #(-offset);
          core_reset_pulse(core_tile_minimum());
        end
        begin
          if (offset > 0.0)
            #(offset);
          tile_reset_pulse(core_tile_minimum());
        end
      join
      wait_core_ready();
      expect_lost($sformatf("tile_rst_n falling %0.2f ns after core_rst_n, events in the completion FIFO", offset),
                  LOST_NO);
      cpl_ready_percent = 100;
      wait_drain();
    end
    $display("event_lost core reset sweep: %0d points", points);
  endtask

  // ZERO AGAINST THE FALL
  // The reset falls at each point from the line request of a single-line get to past
  // the event on tile_cpl_*, so the zero comes in the recovery, in the cycles in which
  // the completion FIFO is reset and its event can only stay pending, in the FIFO, or
  // after the tile took it. Only the last leaves ERROR clear. The tile can also take the
  // event in the tile_clk edges after the fall, before tile_cpl_valid drops, and the
  // core side may then count it either way.
  task automatic lost_zero_sweep();
    real span = 32.0 * core_period + 6.0 * tile_period;
    int points = int'(span / sweep_step()) + 1;
    int taken_points = 0;
    int late_points = 0;
    int late_lost = 0;
    string outcomes [3] = '{"taken before the fall", "taken after the fall", "not taken"};
    request_ready_percent = 100;
    response_delay_min = 6;
    response_delay_max = 6;
    beat_gap_percent = 0;
    line_gap_percent = 0;
    spad_ready_percent = 100;
    desc_gap_percent = 0;
    cpl_ready_percent = 100;
    for (int step = 0; step < points; step++) begin
      int id = lost_get(1);
      int earlier;
      bit taken;
      bit late;
      post(id);
      wait_requested(id, 1);
      earlier = events_delivered;
      #(step * sweep_step());
      fork
        tile_reset_pulse(core_tile_minimum());
        #0.001 taken = events_delivered > earlier;
      join
      late = !taken && events_delivered > earlier;
      wait_core_ready();
      taken_points += taken;
      late_points += late;
      if (late) begin
        logic [31:0] value;
        csr_read(ERROR, value);
        late_lost += value[ERROR_EVENT_LOST];
      end
      expect_lost($sformatf("tile_rst_n falling %0.2f ns after the line request, event %s", step * sweep_step(),
                            outcomes[taken ? 0 : late ? 1 : 2]),
                  late ? LOST_EITHER : taken ? LOST_NO : LOST_YES);
      wait_quiet(4000);
    end
    $display("event_lost zero sweep: %0d points, %0d with the event taken before the fall, %0d after it (%0d of them counted as lost)",
             points, taken_points, late_points, late_lost);
    if (taken_points == 0 || taken_points + late_points == points)
      fail("bench: event_lost zero sweep did not reach both outcomes");
    default_knobs();
  endtask

  // WRITE OF 1 AGAINST THE SET
  // The write is presented at the same phase every time and is taken, when it reaches
  // the core at all, at the same core edge. Each step moves the tile reset, and with it
  // the cycle of the set, by less than a core cycle. The outcomes in order of the fall
  // are therefore: refused (SLVERR, bit set), taken after the set (SLVERR, clear),
  // taken in the cycle of the set (SLVERR, set, because the set wins), and taken before
  // (OKAY, set again afterwards). A clear that won in the cycle of the set would show
  // as a second point taken after the set and no set point before the first OKAY.
  localparam int WRITE_REFUSED_OR_SAME = 0;
  localparam int WRITE_AFTER_SET = 1;
  localparam int WRITE_OKAY = 2;

  task automatic lost_write_sweep();
    real span = 16.0 * core_period;
    int points = int'(span / sweep_step()) + 1;
    int outcome [$];
    int first_okay = -1;
    int last_after = -1;
    int first_after = -1;
    int same_cycle = 0;
    logic [31:0] value;

    for (int step = 0; step < points; step++) begin
      real offset = step * sweep_step();
      logic [1:0] answer;
      csr_read(ERROR, value);
      if (!value[ERROR_EVENT_LOST]) begin
        hold_events(1);
        lost_tile_reset();
        csr_read(ERROR, value);
        if (value != 32'h8)
          fail($sformatf("event_lost case write against the set: ERROR reads %h after a tile reset with an event in the completion FIFO",
                         value));
      end
      hold_events(1);
      @(posedge cfg_clk);
      #(0.25 * core_period);
      fork
        u_axil.write(ERROR, 32'h8, 4'hF, answer);
        begin
          #(offset);
          tile_reset_pulse(core_tile_minimum());
        end
      join
      wait_core_ready();
      csr_read(ERROR, value);
      error_must = '0;
      error_may = '0;
      if (value[31:4] != 0 || value[2:0] != 0 || !(answer inside {OKAY, SLVERR}))
        fail($sformatf("event_lost case write against the set, fall %0.2f ns after the write: answer %0d, ERROR %h",
                       offset, answer, value));
      else if (answer == OKAY && !value[ERROR_EVENT_LOST])
        fail($sformatf("event_lost case write against the set: write of 1 answered OKAY with tile_rst_n falling %0.2f ns after it, and ERROR reads %h, so the set did not follow the clear",
                       offset, value));
      outcome.push_back(answer == OKAY ? WRITE_OKAY : value[ERROR_EVENT_LOST] ? WRITE_REFUSED_OR_SAME : WRITE_AFTER_SET);
      cpl_ready_percent = 100;
    end

    // ORDER OF THE OUTCOMES
    foreach (outcome[i]) begin
      if (outcome[i] == WRITE_OKAY && first_okay < 0)
        first_okay = i;
      if (outcome[i] == WRITE_AFTER_SET) begin
        if (first_after < 0)
          first_after = i;
        last_after = i;
      end
    end
    for (int i = last_after + 1; i < first_okay; i++)
      same_cycle += outcome[i] == WRITE_REFUSED_OR_SAME;
    $display("event_lost write sweep: %0d points, write taken after the set from %0.2f to %0.2f ns, %0d points in the cycle of the set, OKAY from %0.2f ns",
             points, first_after * sweep_step(), last_after * sweep_step(), same_cycle, first_okay * sweep_step());
    if (first_after < 0 || first_okay < 0 || outcome[0] != WRITE_REFUSED_OR_SAME)
      fail($sformatf("bench: event_lost write sweep did not reach every outcome (first taken after the set %0d, first OKAY %0d)",
                     first_after, first_okay));
    else begin
      for (int i = first_after; i <= last_after; i++)
        if (outcome[i] != WRITE_AFTER_SET)
          fail($sformatf("event_lost case write against the set: fall at %0.2f ns kept the bit between two falls at which the write was taken after the set",
                         i * sweep_step()));
      for (int i = first_okay; i < points; i++)
        if (outcome[i] != WRITE_OKAY)
          fail($sformatf("event_lost case write against the set: fall at %0.2f ns answered SLVERR after an OKAY at an earlier fall",
                         i * sweep_step()));
      if (last_after > first_okay)
        fail("event_lost case write against the set: write taken after the set at a later fall than an OKAY");
      else if (same_cycle == 0)
        fail($sformatf("event_lost case write against the set: no fall between %0.2f and %0.2f ns kept the bit, so a write of 1 in the cycle of the set cleared it",
                       last_after * sweep_step(), first_okay * sweep_step()));
    end
    csr_read(ERROR, value);
    if (value != 0) begin
      csr_write(ERROR, value);
      csr_expect(ERROR, 32'h0);
    end
  endtask

  task automatic run_event_lost();
    power_up(64);
    default_knobs();
    wait_drain();
    csr_expect(ERROR, 32'h0);

    lost_nothing();
    lost_each_kind();
    lost_taken_first();
    lost_in_sweep();
    lost_releases();
    lost_core_sweep();
    lost_zero_sweep();
    lost_write_sweep();

    default_knobs();
    wait_quiet(10000);
    check_idle();
  endtask

  // RUN CONTROL
  string test_names [$];

  function automatic void split_test_names();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "contexts_full": run_contexts_full();
      "events_blocked": run_events_blocked();
      "csr": run_csr();
      "core_reset": run_core_reset();
      "tile_reset": run_tile_reset();
      "resets_alone": run_resets_alone();
      "resets_random": run_resets_random();
      "merge_two": run_merge_two();
      "strays": run_strays();
      "gating": run_gating();
      "quiesce": run_quiesce();
      "event_lost": run_event_lost();
      "tile_reset_drain": run_tile_reset_drain();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The next test of a list starts with all three resets low, as at time zero,
  // and its own power_up releases them. The previous test is checked for open
  // gets and missing events first, because the reset drops both from the model.
  task automatic restart(string name);
    check_complete();

    off_edge();
    core_fall();
    tile_fall();
    cfg_fall();

    default_knobs();
    double_line_writes = 0;
    last_event_time = -1.0;
    $display("test %s from %0.3f ns", name, $realtime);
  endtask

  task automatic finish_run();
    check_complete();
    u_spad.verify_memory();
    if (u_spad.empty_writes > 0)
      $display("note: %0d scratchpad writes carried no strobe", u_spad.empty_writes);
    $display("%0d gets, %0d lines requested, %0d writes, %0d events", gets.size(), requests_issued,
             writes_accepted, events_delivered);
    $display("%0d read-outs after a line whose named successor had landed first, %0d of them on a reused tag",
             successors_judged, successors_reused);
    $display("%0d tile resets lost an event for certain, %0d more may have", resets_losing, resets_maybe_losing);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int name_hash;
    real tile_start;

    name_hash = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("tile_period_ns=%f", tile_period));
    functional_core_period = core_period;
    functional_tile_period = tile_period;
    split_test_names();
    foreach (test_name[i])
      name_hash = name_hash * 31 + int'(test_name[i]);
    build_check_tables();
    remote_next = {8'h40 | 8'($urandom_range(127)), 24'($urandom), $urandom} & ~64'h7F;
    spad_next = $urandom_range(32'h4000_0000);
    tile_start = 0.05 + ((name_hash & 32'h7FFF_FFFF) % 997) / 1000.0 * 0.7 + $urandom_range(999) / 1.0e6;
    $display("test %s, core_clk %0.6f ns, tile_clk %0.4f ns at phase %0.4f ns", test_name, core_period, tile_period,
             tile_start);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = 1'b1;
        if (scan_clocks) begin
          cfg_clk = 1'b1;
          tile_clk = 1'b1;
          scan_clk = 1'b1;
        end
        else
          cfg_clk = !cfg_clk;
        #(core_period / 2.0);
        core_clk = 1'b0;
        if (scan_clocks) begin
          cfg_clk = 1'b0;
          tile_clk = 1'b0;
          scan_clk = 1'b0;
        end
      end
      begin
        #(tile_start);
        forever begin
          if (!scan_clocks)
            tile_clk = 1'b1;
          #(tile_period / 2.0);
          if (!scan_clocks)
            tile_clk = 1'b0;
          #(tile_period / 2.0 + tile_stretch);
          tile_stretch = 0.0;
        end
      end
      forever begin
        #5.0;
        if (!scan_clocks)
          scan_clk = !scan_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
      forever begin
        #1000.0;
        if (errors >= 20)
          finish_run();
      end
      begin
        foreach (test_names[i]) begin
          if (i > 0)
            restart(test_names[i]);
          run_test(test_names[i]);
        end
        finish_run();
      end
    join_none
  end

endmodule
