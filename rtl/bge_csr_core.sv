// Core-side register target for cfg_clk requests, with the activity counters and error flags.
module bge_csr_core (
  input  logic        clk,
  input  logic        rst_n,

  // REQUESTS FROM CFG
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_address,          // word address, byte address bits 11:2
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,

  // COUNTER ACCESS
  output logic        ctr_req_valid,
  input  logic        ctr_req_ready,
  output logic        ctr_req_write,
  output logic [7:0]  ctr_req_counter,
  output logic [31:0] ctr_req_wdata,
  input  logic        ctr_rsp_valid,
  input  logic [31:0] ctr_rsp_rdata,

  // ACTIVITY
  input  logic        desc_taken,
  input  logic        line_issued,
  input  logic        line_landed,
  input  logic        write_done,
  input  logic        event_sent,

  // ERRORS
  input  logic        zero_length,
  input  logic        stray,
  input  logic        underflow,
  input  logic        event_lost,

  output logic        busy
);

  localparam logic [9:0] ADDR_ERROR          = 10'h003;
  localparam logic [9:0] ADDR_DESC_COUNT     = 10'h008;
  localparam logic [9:0] ADDR_REQUEST_COUNT  = 10'h009;
  localparam logic [9:0] ADDR_RESPONSE_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_WRITE_COUNT    = 10'h00B;
  localparam logic [9:0] ADDR_EVENT_COUNT    = 10'h00C;

  typedef enum logic [1:0] {
    IDLE,
    COUNTER_REQUEST,
    COUNTER_WAIT,
    DONE
  } state_t;

  // ACTIVITY COUNTERS

  logic [31:0] desc_count;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [31:0] write_count;
  logic [31:0] event_count;

  // The increments are kept as nets, so that each pulse, which comes from a distant
  // unit, selects the sum at the end instead of entering its carry chain.
  (* keep *) logic [31:0] desc_count_next;
  (* keep *) logic [31:0] request_count_next;
  (* keep *) logic [31:0] response_count_next;
  (* keep *) logic [31:0] write_count_next;
  (* keep *) logic [31:0] event_count_next;

  assign desc_count_next = desc_count + 32'd1;
  assign request_count_next = request_count + 32'd1;
  assign response_count_next = response_count + 32'd1;
  assign write_count_next = write_count + 32'd1;
  assign event_count_next = event_count + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
      request_count <= '0;
      response_count <= '0;
      write_count <= '0;
      event_count <= '0;
    end else begin
      if (desc_taken)
        desc_count <= desc_count_next;
      if (line_issued)
        request_count <= request_count_next;
      if (line_landed)
        response_count <= response_count_next;
      if (write_done)
        write_count <= write_count_next;
      if (event_sent)
        event_count <= event_count_next;
    end
  end

  // ERROR FLAGS

  logic [3:0] error_flags;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic       local_access;

  assign error_set = {event_lost, underflow, stray, zero_length};

  // A flag raised in the cycle it is cleared stays set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_flags <= '0;
    else
      error_flags <= (error_flags & ~error_clear) | error_set;
  end

  // REQUEST HANDLING
  // cfg holds req until it sees ack, then waits for ack to fall. If req falls before
  // the access is done, cfg has given up on it, after a cfg reset or with the core not
  // ready, so the access finishes without an ack. A counter access still waiting for
  // the loop is withdrawn.

  state_t state;
  logic   abandoned;
  logic   counter_access;
  logic   take;

  assign take = (state == IDLE) & req;
  assign counter_access = req_address[9:8] == 2'b01;
  assign local_access = take & ~counter_access;
  assign error_clear = (local_access & req_write & (req_address == ADDR_ERROR)) ? req_wdata[3:0] : 4'd0;

  assign ctr_req_valid = state == COUNTER_REQUEST;
  assign ack = state == DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;

          if (take & counter_access)
            state <= COUNTER_REQUEST;
          else if (take)
            state <= DONE;
        end

        COUNTER_REQUEST: begin
          if (ctr_req_ready)
            state <= COUNTER_WAIT;
          else if (~req)
            state <= IDLE;

          if (~req)
            abandoned <= 1'b1;
        end

        COUNTER_WAIT: begin
          if (ctr_rsp_valid & (abandoned | ~req))
            state <= IDLE;
          else if (ctr_rsp_valid)
            state <= DONE;

          if (~req)
            abandoned <= 1'b1;
        end

        DONE: begin
          if (~req)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ctr_req_write <= req_write;
      ctr_req_counter <= req_address[7:0];
      ctr_req_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      case (req_address)
        ADDR_ERROR:          rsp_rdata <= {28'd0, error_flags};
        ADDR_DESC_COUNT:     rsp_rdata <= desc_count;
        ADDR_REQUEST_COUNT:  rsp_rdata <= request_count;
        ADDR_RESPONSE_COUNT: rsp_rdata <= response_count;
        ADDR_WRITE_COUNT:    rsp_rdata <= write_count;
        ADDR_EVENT_COUNT:    rsp_rdata <= event_count;
        default:             rsp_rdata <= '0;
      endcase
    end else if ((state == COUNTER_WAIT) & ctr_rsp_valid) begin
      rsp_rdata <= ctr_rsp_rdata;
    end
  end

  assign busy = state != IDLE;

endmodule
