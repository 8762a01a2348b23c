module bge_tb_axil (
  input  logic        clk,
  input  logic        rst_n,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);
  import bge_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 3000;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int WRITE_AND_READ = 3;

  // REQUEST FROM THE TASKS
  int request_kind = 0;
  bit request_done = 1'b0;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0] request_strobe;
  logic [11:0] request_read_address;
  logic [1:0] write_response;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit aborted = 1'b0;                    // the last access was cut by a cfg reset
  realtime answer_time = -1.0;           // first edge with the last access's bvalid or rvalid high

  // HANDSHAKE STATE
  bit active = 1'b0;
  bit address_waiting = 1'b0;
  bit read_address_waiting = 1'b0;
  bit response_waiting = 1'b0;
  bit data_waiting = 1'b0;
  bit write_taken = 1'b0;
  int waited = 0;

  // MONITOR STATE
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  int edges = 0;
  int fall_edge = 0;
  int rise_edge = 0;
  bit write_ready_last = 1'b0;           // awready or wready at the previous edge
  bit read_ready_last = 1'b0;
  realtime fall_time = -1.0;
  realtime rise_time = -1.0;

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
  end

  always @(negedge rst_n) begin
    fall_edge = edges;
    fall_time = $realtime;
    write_open = 1'b0;
    read_open = 1'b0;
  end

  always @(posedge rst_n) begin
    rise_edge = edges;
    rise_time = $realtime;
  end

  always @(posedge clk) begin
    bit quiet;
    edges++;
    if ($realtime == fall_time)
      fall_edge = edges;
    if ($realtime == rise_time)
      rise_edge = edges;
    quiet = armed && !rst_n && (edges - fall_edge >= RESET_GRACE_EDGES);

    // PROTOCOL MONITOR
    if (quiet && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("AXI4-Lite port active during the cfg reset");
    if (armed && rst_n && !resets_bypassed && edges - rise_edge <= RESET_GRACE_EDGES &&
        (axil_awready || axil_wready || axil_arready))
      fail($sformatf("AXI4-Lite ready high at cfg_clk edge %0d after cfg_rst_n rose", edges - rise_edge));
    if (armed && rst_n) begin
      if ((axil_awready || axil_wready) && !(axil_awvalid && axil_wvalid))
        fail("awready or wready high with no write waiting");
      if ((axil_awready || axil_wready) && (write_open || read_open))
        fail("awready or wready high while an access was open");
      if ((axil_awready || axil_wready) && write_ready_last)
        fail("awready or wready high for more than one cycle");
      if (axil_arready && !axil_arvalid)
        fail("arready high with no read waiting");
      if (axil_arready && (write_open || read_open))
        fail("arready high while an access was open");
      if (axil_arready && read_ready_last)
        fail("arready high for more than one cycle");
      if (axil_bvalid && !write_open)
        fail("write response without an open write");
      if (axil_rvalid && !read_open)
        fail("read data without an open read");
      if (axil_bvalid && axil_bready)
        write_open = 1'b0;
      if (axil_rvalid && axil_rready)
        read_open = 1'b0;
      if (axil_awvalid && axil_wvalid && axil_awready != axil_wready)
        fail("awready and wready did not rise together");
      if (axil_awvalid && axil_awready)
        write_open = 1'b1;
      if (axil_arvalid && axil_arready) begin
        if (write_open || (axil_awvalid && axil_wvalid))
          fail("read address taken while a write waited or was open");
        read_open = 1'b1;
      end
    end
    write_ready_last = rst_n && (axil_awready || axil_wready);
    read_ready_last = rst_n && axil_arready;

    // MASTER
    if (active && !rst_n) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
      aborted = 1'b1;
      write_response = 2'b11;
      read_response = 2'b11;
      address_waiting = 1'b0;
      read_address_waiting = 1'b0;
      response_waiting = 1'b0;
      data_waiting = 1'b0;
      active = 1'b0;
      request_done = 1'b1;
    end
    else if (active) begin
      if (answer_time < 0.0 && ((response_waiting && axil_bvalid) || (data_waiting && axil_rvalid)))
        answer_time = $realtime;
      if (address_waiting && axil_awready && axil_wready) begin
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        address_waiting = 1'b0;
        response_waiting = 1'b1;
        write_taken = 1'b1;
      end
      if (read_address_waiting && axil_arready) begin
        if (request_kind == WRITE_AND_READ && !write_taken)
          fail("read taken ahead of the write that waited with it");
        axil_arvalid <= 1'b0;
        read_address_waiting = 1'b0;
        data_waiting = 1'b1;
      end
      if (response_waiting && axil_bvalid && axil_bready) begin
        write_response = axil_bresp;
        response_waiting = 1'b0;
      end
      if (data_waiting && axil_rvalid && axil_rready) begin
        read_data = axil_rdata;
        read_response = axil_rresp;
        data_waiting = 1'b0;
      end
      axil_bready <= response_waiting && ($urandom_range(3) != 0);
      axil_rready <= data_waiting && ($urandom_range(3) != 0);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI4-Lite access (kind %0d, write %h, read %h) unanswered, waiting %b for awready, arready, bvalid, rvalid",
                       request_kind, request_write_address, request_read_address,
                       {address_waiting, read_address_waiting, response_waiting, data_waiting}));
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        axil_arvalid <= 1'b0;
        address_waiting = 1'b0;
        read_address_waiting = 1'b0;
        response_waiting = 1'b0;
        data_waiting = 1'b0;
      end
      if (!address_waiting && !read_address_waiting && !response_waiting && !data_waiting) begin
        active = 1'b0;
        request_done = 1'b1;
      end
    end
    else if (request_kind != 0 && !request_done && rst_n) begin
      active = 1'b1;
      aborted = 1'b0;
      answer_time = -1.0;
      waited = 0;
      write_taken = 1'b0;
      write_response = 2'b11;
      read_response = 2'b11;
      read_data = '0;
      if (request_kind != READ) begin
        axil_awvalid <= 1'b1;
        axil_awaddr <= request_write_address;
        axil_wvalid <= 1'b1;
        axil_wdata <= request_write_data;
        axil_wstrb <= request_strobe;
        address_waiting = 1'b1;
      end
      if (request_kind != WRITE) begin
        axil_arvalid <= 1'b1;
        axil_araddr <= request_read_address;
        read_address_waiting = 1'b1;
      end
    end
  end

  task automatic run(int kind);
    request_done = 1'b0;
    request_kind = kind;
    do
      @(posedge clk);
    while (!request_done);
    request_kind = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    request_write_address = address;
    request_write_data = data;
    request_strobe = strobe;
    run(WRITE);
    response = write_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    request_read_address = address;
    run(READ);
    data = read_data;
    response = read_response;
  endtask

  // Write and read presented in the same cycle; the write must be served first.
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [1:0] write_answer,
                                output logic [31:0] data, output logic [1:0] read_answer);
    request_write_address = write_address;
    request_write_data = write_data;
    request_strobe = 4'hF;
    request_read_address = read_address;
    run(WRITE_AND_READ);
    write_answer = write_response;
    data = read_data;
    read_answer = read_response;
  endtask

endmodule
