// AXI4-Lite register slave on cfg_clk, with requests to the core-side target.
module bge_csr (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // CONFIGURATION
  output logic        control_enable,
  output logic [15:0] drain_cycles,

  // CORE STATUS
  input  logic        core_ready,
  input  logic        draining,
  input  logic        recovering,
  input  logic        busy,

  // CORE TARGET
  output logic        core_req,
  output logic        core_req_write,
  output logic [9:0]  core_req_address,
  output logic [31:0] core_req_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rsp_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h42470004;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    DECODE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;
  logic [9:0]  address;                 // word address
  logic        aligned;
  logic [31:0] wdata;
  logic        full_strobe;

  // DECODE

  logic        at_id;
  logic        at_control;
  logic        at_status;
  logic        at_drain;
  logic        at_error;
  logic        at_activity;
  logic        at_counter;
  logic        cfg_register;
  logic        core_register;
  logic        read_only;
  logic [31:0] cfg_read_value;

  assign at_id = address == 10'h000;
  assign at_control = address == 10'h001;
  assign at_status = address == 10'h002;
  assign at_error = address == 10'h003;
  assign at_drain = address == 10'h004;
  assign at_activity = (address >= 10'h008) & (address <= 10'h00C);
  assign at_counter = address[9:8] == 2'b01;
  assign cfg_register = aligned & (at_id | at_control | at_status | at_drain);
  assign core_register = aligned & (at_error | at_activity | at_counter);
  assign read_only = at_id | at_status | at_activity;

  always_comb begin
    cfg_read_value = '0;

    if (at_id)
      cfg_read_value = ID_VALUE;

    if (at_control)
      cfg_read_value = {31'd0, control_enable};

    if (at_status)
      cfg_read_value = {29'd0, recovering, draining, core_ready};

    if (at_drain)
      cfg_read_value = {16'd0, drain_cycles};
  end

  // TRANSACTIONS
  // One at a time. A write whose address and data are both valid goes ahead of a read.

  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_value;
  logic [1:0]  response;
  logic [31:0] read_value;
  logic        write_ready_q;        // address and data are taken together
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  always_comb begin
    finish = 1'b0;
    finish_response = OKAY;
    finish_value = '0;

    // Writes to read-only registers are ignored and answered OKAY.
    if (state == DECODE) begin
      if (is_write & !full_strobe) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end else if (cfg_register | (core_register & is_write & read_only)) begin
        finish = 1'b1;
        finish_value = cfg_read_value;
      end else if (!core_register | !core_ready) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end
    end

    // Losing core_ready ends the access with SLVERR, because the core side has been
    // reset or is recovering and will not answer.
    if (state == CORE) begin
      if (!core_ready) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end else if (core_req & core_ack) begin
        finish = 1'b1;
        finish_value = core_rsp_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      core_req <= 1'b0;
      control_enable <= 1'b1;
      drain_cycles <= 16'h0800;
    end else begin
      case (state)
        IDLE: begin
          if (axil_awvalid & axil_wvalid) begin
            write_ready_q <= 1'b1;
            state <= WRITE_TAKE;
          end else if (axil_arvalid) begin
            arready_q <= 1'b1;
            state <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          write_ready_q <= 1'b0;
          state <= DECODE;
        end

        READ_TAKE: begin
          arready_q <= 1'b0;
          state <= DECODE;
        end

        DECODE: begin
          if (is_write & full_strobe & aligned & at_control)
            control_enable <= wdata[0];

          if (is_write & full_strobe & aligned & at_drain)
            drain_cycles <= wdata[15:0];

          if (!finish)
            state <= CORE;
        end

        // A new request waits for the ack of the previous one to fall.
        CORE: begin
          if (finish)
            core_req <= 1'b0;
          else if (!core_ack)
            core_req <= 1'b1;
        end

        RESPOND: begin
          if (bvalid_q & axil_bready) begin
            bvalid_q <= 1'b0;
            state <= IDLE;
          end

          if (rvalid_q & axil_rready) begin
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (finish) begin
        bvalid_q <= is_write;
        rvalid_q <= !is_write;
        state <= RESPOND;
      end
    end
  end

  // STATUS.BUSY is an OR of terms from across the core side and arrives late, so it
  // enters its read data flop through the last gate, after the read multiplexer.
  (* keep *) logic status_read;

  assign status_read = (state == DECODE) & !(is_write & !full_strobe) & aligned & at_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= OKAY;
      read_value <= '0;
    end else begin
      if (finish) begin
        response <= finish_response;
        read_value <= finish_value;
      end

      if (status_read)
        read_value[3] <= busy;
    end
  end

  // Captured request
  always_ff @(posedge clk) begin
    if (state == WRITE_TAKE) begin
      is_write <= 1'b1;
      address <= axil_awaddr[11:2];
      aligned <= axil_awaddr[1:0] == 2'b00;
      wdata <= axil_wdata;
      full_strobe <= axil_wstrb == 4'hF;
    end else if (state == READ_TAKE) begin
      is_write <= 1'b0;
      address <= axil_araddr[11:2];
      aligned <= axil_araddr[1:0] == 2'b00;
    end
  end

  assign core_req_write = is_write;
  assign core_req_address = address;
  assign core_req_wdata = wdata;

  // The handshake outputs are masked with the reset so that they fall in its first cycle.
  assign axil_awready = write_ready_q & rst_n;
  assign axil_wready = write_ready_q & rst_n;
  assign axil_arready = arready_q & rst_n;
  assign axil_bvalid = bvalid_q & rst_n;
  assign axil_rvalid = rvalid_q & rst_n;

  assign axil_bresp = response;
  assign axil_rresp = response;
  assign axil_rdata = read_value;

endmodule
