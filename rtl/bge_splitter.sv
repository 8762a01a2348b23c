// Descriptor splitter that issues one 128-byte line request per cycle from its contexts.
module bge_splitter #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_enable,
  input  logic         abort,
  input  logic         abort_issue,       // abort may send held lines

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // TAG POOL
  input  logic         tag_valid,
  input  logic [7:0]   tag_id,
  output logic         tag_take,

  // TAG TABLE
  output logic         tt_wr_valid,
  output logic [7:0]   tt_wr_tag,
  output logic [63:0]  tt_wr_entry,

  // REQUESTS
  output logic         req_valid,
  input  logic         req_ready,
  output logic [7:0]   req_tag,
  output logic [56:0]  req_addr,

  // STATUS
  output logic         busy,
  output logic         line_issued
);

  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // CONTEXT STATE

  logic [CONTEXTS-1:0] active;            // holds a descriptor
  logic [CONTEXTS-1:0] holds_tag;         // holds the tag of its next line
  logic [CONTEXTS-1:0] last;              // next line is the descriptor's last
  logic [CONTEXTS-1:0] carry;             // upper line address bits still to increment
  logic [31:0]         line_low     [CONTEXTS];
  logic [24:0]         line_high    [CONTEXTS];
  logic [17:0]         lines_after  [CONTEXTS];
  logic [31:0]         spad_address [CONTEXTS];
  logic [6:0]          first_byte   [CONTEXTS];
  logic [6:0]          end_byte     [CONTEXTS];
  logic [7:0]          counter      [CONTEXTS];
  logic [7:0]          tag          [CONTEXTS];

  logic [CONTEXTS-1:0] waiting;
  logic [CONTEXTS-1:0] prepared;

  assign waiting = active & ~holds_tag;
  assign prepared = active & holds_tag;

  // DESCRIPTOR LOAD

  logic [CONTEXTS-1:0] load_select;
  logic                load_fire;
  logic [24:0]         load_sum;

  assign load_select = lowest_one(~active);
  assign desc_ready = ~(&active) & ~abort;
  assign load_fire = desc_valid & desc_ready & (desc_data[119:96] != 24'd0);

  // Offset of the descriptor's last byte from the start of its first line
  assign load_sum = {18'd0, desc_data[6:0]} + {1'b0, desc_data[119:96]} - 25'd1;

  // FIRST TAG
  // A new descriptor's first tag yields to a line that needs one, but wins in the
  // next cycle, so it cannot starve.

  logic [CONTEXTS-1:0] first_select;
  logic                first_grant;
  logic                first_wins;
  logic                issue_needs_tag;

  assign first_select = lowest_one(waiting);
  assign first_grant = tag_valid & (|waiting) & ~abort & (first_wins | ~issue_needs_tag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_wins <= 1'b0;
    else
      first_wins <= (|waiting) & ~first_grant & ~abort;
  end

  // ISSUE ARBITER
  // The arbiter registers its choice, and the chosen context is presented and
  // updated in the next cycle. A context can therefore issue every other cycle at
  // most, and the contexts together one line a cycle.

  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] above_last;        // round robin mask
  logic [CONTEXTS-1:0] eligible_above;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] chosen;            // context presented on the request port
  logic                chosen_valid;
  logic                chosen_last;
  logic                choose;
  logic                issue_fire;
  logic                final_line;
  logic                line_issued_q;

  assign eligible = prepared
                  & ~carry
                  & ~(chosen & {CONTEXTS{chosen_valid}})
                  & {CONTEXTS{issue_enable | abort_issue}};
  assign eligible_above = eligible & above_last;
  assign grant = (|eligible_above) ? lowest_one(eligible_above) : lowest_one(eligible);
  assign choose = ~chosen_valid | issue_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      chosen_valid <= 1'b0;
      chosen <= '0;
      chosen_last <= 1'b0;
      line_issued_q <= 1'b0;
    end else begin
      if (choose) begin
        chosen_valid <= |eligible;
        chosen <= grant;
        chosen_last <= |(grant & last);
      end

      if (choose & (|eligible))
        above_last <= ~(grant | (grant - 1'b1));

      line_issued_q <= issue_fire;
    end
  end

  // During abort the chosen context sends the line whose tag it already holds as its
  // last and stops, once abort_issue allows it. Every held tag then comes back
  // through the response path.
  assign final_line = chosen_last | abort;

  assign req_valid = chosen_valid
                   & (issue_enable | abort_issue)
                   & (final_line | (tag_valid & ~first_wins));
  assign issue_fire = req_valid & req_ready;
  assign issue_needs_tag = issue_fire & ~final_line;

  // Selected request
  logic [31:0]         pick_low;
  logic [24:0]         pick_high;
  logic [31:0]         pick_spad;
  logic [6:0]          pick_first;
  logic [6:0]          pick_end;
  logic [7:0]          pick_counter;
  logic [7:0]          pick_tag;
  logic [6:0]          pick_last_byte;

  always_comb begin
    pick_low = '0;
    pick_high = '0;
    pick_spad = '0;
    pick_first = '0;
    pick_end = '0;
    pick_counter = '0;
    pick_tag = '0;

    for (int c = 0; c < CONTEXTS; c++) begin
      pick_low = pick_low | ({32{chosen[c]}} & line_low[c]);
      pick_high = pick_high | ({25{chosen[c]}} & line_high[c]);
      pick_spad = pick_spad | ({32{chosen[c]}} & spad_address[c]);
      pick_first = pick_first | ({7{chosen[c]}} & first_byte[c]);
      pick_end = pick_end | ({7{chosen[c]}} & end_byte[c]);
      pick_counter = pick_counter | ({8{chosen[c]}} & counter[c]);
      pick_tag = pick_tag | ({8{chosen[c]}} & tag[c]);
    end
  end

  assign pick_last_byte = chosen_last ? pick_end : 7'd127;

  // OUTPUTS

  assign req_tag = pick_tag;
  assign req_addr = {pick_high, pick_low};

  assign tag_take = first_grant | issue_needs_tag;

  assign tt_wr_valid = issue_fire;
  assign tt_wr_tag = pick_tag;
  assign tt_wr_entry = {1'b0,
                        final_line,
                        final_line ? 8'd0 : tag_id,
                        pick_counter,
                        pick_last_byte,
                        pick_first,
                        pick_spad};

  assign line_issued = line_issued_q;

  // line_issued_q keeps busy up one more cycle so the pulse is cleared before the gate closes.
  assign busy = (|active) | desc_valid | line_issued_q;

  // CONTEXTS

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        load_here;
    logic        first_here;
    logic        issue_here;

    assign load_here = load_fire & load_select[c];
    assign first_here = first_grant & first_select[c];
    assign issue_here = issue_fire & chosen[c];

    // Next line
    // The sums are kept as nets, because synthesis otherwise folds the late issue
    // select into the carry chains of the increments.
    (* keep *) logic [32:0] low_next;
    (* keep *) logic [24:0] high_next;
    (* keep *) logic [17:0] lines_next;
    (* keep *) logic [31:0] spad_next;

    assign low_next = {1'b0, line_low[c]} + 33'd1;
    assign high_next = line_high[c] + 25'd1;
    assign lines_next = lines_after[c] - 18'd1;
    assign spad_next = spad_address[c] + {24'd0, 8'd128 - {1'b0, first_byte[c]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[c] <= 1'b0;
        holds_tag[c] <= 1'b0;
        last[c] <= 1'b0;
      end else if (load_here) begin
        active[c] <= 1'b1;
        holds_tag[c] <= 1'b0;
      end else if (first_here) begin
        holds_tag[c] <= 1'b1;
        last[c] <= lines_after[c] == 18'd0;
      end else if (issue_here) begin
        active[c] <= ~final_line;
        holds_tag[c] <= ~final_line;
        last[c] <= lines_after[c] == 18'd1;
      end else if (abort & waiting[c]) begin
        active[c] <= 1'b0;
      end
    end

    // A carry out of the lower line address bits reaches the upper bits one cycle
    // later, and the context is not chosen until then. This keeps a 57-bit
    // incrementer out of the cycle.
    always_ff @(posedge clk) begin
      if (!rst_n)
        carry[c] <= 1'b0;
      else
        carry[c] <= issue_here & ~final_line & low_next[32];
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        line_low[c] <= desc_data[38:7];
        line_high[c] <= desc_data[63:39];
        lines_after[c] <= load_sum[24:7];
        spad_address[c] <= desc_data[95:64];
        first_byte[c] <= desc_data[6:0];
        end_byte[c] <= load_sum[6:0];
        counter[c] <= desc_data[127:120];
      end else if (issue_here) begin
        line_low[c] <= low_next[31:0];
        lines_after[c] <= lines_next;
        spad_address[c] <= spad_next;
        first_byte[c] <= 7'd0;
      end else if (carry[c]) begin
        line_high[c] <= high_next;
      end

      if (first_here | issue_here)
        tag[c] <= tag_id;
    end
  end

endmodule
