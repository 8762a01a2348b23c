// Core reset and tile reset recovery sequence, on the ungated core clock.
module bge_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_rst_n,           // tile_rst_n synchronized into core_clk
  input  logic [15:0] drain_cycles,

  // OBSERVED
  input  logic        sweep_active,
  input  logic        outstanding,          // any context, request, tag, slot, write, update or sweep
  input  logic        flit_rsp_credit,

  // CONTROL
  output logic        sweep_start,
  output logic        tag_wake,
  output logic        core_accept,
  output logic        core_ready,
  output logic        events_enable,
  output logic        stop_contexts,
  output logic        stop_wake,            // copy of stop_contexts for the gate enables
  output logic        credit_start,
  output logic        credit_wake,
  output logic        issue_enable,
  output logic        recover_issue,        // recovery may send held lines

  // STATUS
  output logic        draining,
  output logic        recovering
);

  typedef enum logic [2:0] {
    WAKE,
    START,
    SWEEP,
    RECOVER,
    RUN
  } state_t;

  state_t      state;
  logic        credit_seen;             // first initial credit returned
  logic [15:0] drain_left;
  logic        drain_done;

  // SEQUENCE
  // WAKE opens the tag gate one cycle ahead of the sweep_start pulse in START.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKE;
      recovering <= 1'b0;
    end else if (!tile_rst_n) begin
      state <= RECOVER;
      recovering <= 1'b1;
    end else begin
      case (state)
        WAKE:    state <= START;
        START:   state <= SWEEP;
        SWEEP: begin
          if (!sweep_active) begin
            state <= RUN;
            recovering <= 1'b0;
          end
        end
        RECOVER: begin
          if (!outstanding)
            state <= WAKE;
        end
        RUN:     state <= RUN;
        default: state <= WAKE;
      endcase
    end
  end

  assign sweep_start = state == START;
  assign tag_wake = (state == WAKE) | (state == START);
  assign core_accept = state == RUN;
  assign core_ready = state == RUN;

  // INITIAL CREDITS AND DRAIN TIME
  // Only a core reset restarts them. The drain counts from the cycle of the first
  // returned credit, so it holds whatever the flit layer still had in flight.

  logic drain_load;
  logic drain_step;
  logic drain_done_next;

  assign drain_load = credit_start & flit_rsp_credit & !credit_seen;
  assign drain_step = credit_seen & !drain_done;

  always_comb begin
    drain_done_next = drain_done;
    if (drain_load)
      drain_done_next = drain_cycles == 16'd0;
    else if (drain_step)
      drain_done_next = drain_left == 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_start <= 1'b0;
      credit_seen <= 1'b0;
      drain_left <= '0;
      drain_done <= 1'b0;
    end else begin
      if ((state == SWEEP) & !sweep_active)
        credit_start <= 1'b1;

      if (drain_load) begin
        credit_seen <= 1'b1;
        drain_left <= drain_cycles;
      end else if (drain_step) begin
        drain_left <= drain_left - 16'd1;
      end

      drain_done <= drain_done_next;
    end
  end

  // The land region keeps its own clock once it owes credits, so it only needs waking
  // until the first one appears.
  assign credit_wake = credit_start & !credit_seen;
  assign draining = credit_start & !drain_done;

  // REGISTERED CONTROLS
  // The controls that reach the splitter and the counters are decoded from the next
  // state into flops of their own, so that the state decode and the drain compare stay
  // out of the issue and event paths. Each matches the decode of the current state in
  // every cycle.

  logic run_next;
  logic recover_next;

  assign run_next = tile_rst_n & ((state == RUN) | ((state == SWEEP) & !sweep_active));
  assign recover_next = !tile_rst_n | ((state == RECOVER) & outstanding);

  // A tile reset recovery sends the lines whose tags the contexts hold, and these
  // too wait for the drain time, so that no header meets a response still on its
  // way from before a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_enable <= 1'b0;
      issue_enable <= 1'b0;
      recover_issue <= 1'b0;
    end else begin
      events_enable <= run_next;
      issue_enable <= run_next & drain_done_next;
      recover_issue <= recover_next & drain_done_next;
    end
  end

  // The wake takes its own copy of stop_contexts, so that the splitter's copy can sit
  // by the splitter. Keep on the process stops synthesis from merging the two flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_contexts <= 1'b0;
      stop_wake <= 1'b0;
    end else begin
      stop_contexts <= recover_next;
      stop_wake <= recover_next;
    end
  end

endmodule
