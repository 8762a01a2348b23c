// Registered enables of the four regional clock gates, on the ungated core clock.
module bge_wake (
  input  logic clk,

  // RESETS REACHING THE REGIONS
  input  logic core_rst_n,
  input  logic fifo_rst_n,

  // REQ
  input  logic desc_not_empty,
  input  logic splitter_busy,
  input  logic request_held,
  input  logic stop_contexts,

  // TAG
  input  logic counters_busy,
  input  logic pending_any,
  input  logic csr_request,
  input  logic csr_busy,
  input  logic sequence_wake,
  input  logic events_waiting,

  // LAND
  input  logic flit_rsp_valid,
  input  logic land_busy,
  input  logic credit_wake,

  // SPAD
  input  logic spad_busy,
  input  logic land_wake_spad,

  output logic enable_req,
  output logic enable_tag,
  output logic enable_land,
  output logic enable_spad,
  output logic fifo_reset_start
);

  // RESET HOLD
  // core_rst_n comes from the synchronizer one edge ahead of the reset that the
  // regions see, so that every gate is open at the first edge where its flops
  // sample reset, whatever state the enables start in. A region then keeps its
  // clock for two cycles after its reset is released, so that its flops leave
  // reset before the gate can close.

  logic [2:0] core_after;
  logic [1:0] fifo_after;
  logic       core_reset;
  logic       fifo_reset;

  always_ff @(posedge clk) begin
    core_after <= {core_after[1:0], ~core_rst_n};
    fifo_after <= {fifo_after[0], ~fifo_rst_n};
  end

  assign core_reset = ~core_rst_n | (|core_after);
  assign fifo_reset = ~fifo_rst_n | (|fifo_after);
  assign fifo_reset_start = ~fifo_rst_n & ~fifo_after[0];

  // REGION TERMS
  // tag exchanges handshakes with every other region, so it runs whenever any of them does.
  // A beat keeps land and tag running for the two cycles after it is registered,
  // until land_busy reaches these enables. The landing works on the beat and may read
  // the tag table in those cycles. tag also runs while the completion FIFO holds an
  // event, so that the first cycle of a FIFO reset is always a tag clock edge.

  logic beat_seen;
  logic req_term;
  logic spad_term;

  // flit_rsp_valid arrives with its input delay spent, so every other term is
  // gathered first on a kept net and the port meets a single OR ahead of each
  // wake register and the land gate.
  (* keep *) logic land_rest;
  (* keep *) logic tag_rest;

  assign req_term = core_reset | fifo_reset | stop_contexts | desc_not_empty | splitter_busy | request_held;
  assign spad_term = core_reset | spad_busy | land_wake_spad;
  assign land_rest = core_reset | beat_seen | land_busy | spad_busy | credit_wake;
  assign tag_rest = req_term | land_rest | spad_term | fifo_reset | counters_busy | pending_any
                  | csr_request | csr_busy | sequence_wake | events_waiting;

  logic enable_land_q;

  always_ff @(posedge clk) begin
    beat_seen <= flit_rsp_valid;
    enable_req <= req_term;
    enable_tag <= tag_rest | flit_rsp_valid;
    enable_land_q <= land_rest | flit_rsp_valid;
    enable_spad <= spad_term;
  end

  // A response beat opens the land gate in its own cycle, through this one gate.
  assign enable_land = enable_land_q | flit_rsp_valid;

endmodule
