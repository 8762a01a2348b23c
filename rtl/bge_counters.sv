// Completion counters with a one-cycle update loop, the pending-event map and the clear sweep.
module bge_counters (
  input  logic        clk,
  input  logic        rst_n,

  // ADDS
  input  logic        add_valid,
  output logic        add_ready,
  input  logic [7:0]  add_counter,
  input  logic [17:0] add_lines,
  input  logic        add_zero_len,

  // DECREMENTS
  input  logic        dec_valid,
  input  logic [7:0]  dec_counter,
  input  logic [1:0]  dec_count,

  // CSR ACCESS
  input  logic        csr_req_valid,
  output logic        csr_req_ready,
  input  logic        csr_req_write,
  input  logic [7:0]  csr_req_counter,
  input  logic [31:0] csr_req_wdata,
  output logic        csr_rsp_valid,
  output logic [31:0] csr_rsp_rdata,

  // SWEEP
  input  logic        sweep_start,
  output logic        sweep_active,

  // EVENTS
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [7:0]  evt_counter,
  input  logic        events_enable,

  // STATUS
  output logic        pending_any,
  output logic        busy,
  output logic        underflow,
  output logic        zero_length,
  output logic        zero_discarded,
  output logic        event_sent
);

  localparam logic [1:0] OP_DEC   = 2'd0;
  localparam logic [1:0] OP_ADD   = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // Index of the lowest set bit of four, 3 when none of the lower three is set
  function automatic logic [1:0] lowest_of_4(input logic [2:0] bits);
    return {~bits[0] & ~bits[1], ~bits[0] & (bits[1] | ~bits[2])};
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [2:0] quad_any;
    logic [1:0] quad_low [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++)
      quad_low[q] = lowest_of_4(bits[4 * q +: 3]);
    for (int q = 0; q < 3; q++)
      quad_any[q] = |bits[4 * q +: 4];
    quad = lowest_of_4(quad_any);
    return {quad, quad_low[quad]};
  endfunction

  // Kogge-Stone sum. A plain + is mapped with a carry chain too slow for the loop.
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < 32; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ((propagate_bits << span) | ((32'd1 << span) - 32'd1));
    end
    return half_sum ^ (generate_bits << 1);
  endfunction

  function automatic logic [15:0] above_of_16(input logic [3:0] index);
    return ~((16'd2 << index) - 16'd1);
  endfunction

  // Every bit at or above the lowest set bit, in four levels.
  function automatic logic [15:0] fill_up_16(input logic [15:0] bits);
    logic [15:0] result;
    result = bits;
    for (int step = 1; step < 16; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // ISSUE

  logic        dec_take;
  logic        add_wants;
  logic        csr_wants;
  logic        add_take;
  logic        csr_take;
  logic        add_turn;                // add goes first when both wait
  logic        issue;
  logic [1:0]  issue_op;
  logic [7:0]  issue_counter;
  logic [31:0] issue_operand;

  // A decrement is dropped during a sweep. None arrives then, because a sweep follows a
  // core reset or waits until no line is outstanding.
  assign dec_take = dec_valid & (dec_count != 2'd0) & ~sweep_active;
  assign add_wants = add_valid & ~sweep_active & ~dec_take;
  assign csr_wants = csr_req_valid & ~sweep_active & ~dec_take;
  assign add_take = add_wants & (add_turn | ~csr_wants);
  assign csr_take = csr_wants & (~add_turn | ~add_wants);

  assign add_ready = add_take;
  assign csr_req_ready = csr_take;

  assign issue = dec_take | (add_take & ~add_zero_len) | csr_take;

  always_comb begin
    if (dec_take) begin
      issue_op = OP_DEC;
      issue_counter = dec_counter;
      issue_operand = 32'd0 - {30'd0, dec_count};
    end else if (add_take) begin
      issue_op = OP_ADD;
      issue_counter = add_counter;
      issue_operand = {14'd0, add_lines};
    end else begin
      issue_op = csr_req_write ? OP_WRITE : OP_READ;
      issue_counter = csr_req_counter;
      issue_operand = csr_req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_turn <= 1'b1;
      zero_length <= 1'b0;
    end else begin
      if (add_take & csr_wants)
        add_turn <= 1'b0;
      else if (csr_take & add_wants)
        add_turn <= 1'b1;

      zero_length <= add_take & add_zero_len;
    end
  end

  // READ STAGE

  logic        read_valid;
  logic [1:0]  read_op;
  logic [7:0]  read_counter;
  logic [31:0] read_operand;
  logic [1:0]  read_amount;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_op <= issue_op;
      read_counter <= issue_counter;
      read_operand <= issue_operand;
      read_amount <= dec_count;
    end
  end

  // STORAGE

  logic        write_valid;
  logic [7:0]  write_counter;
  logic [31:0] write_value;
  logic        write_zero;
  logic        write_underflow;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;
  logic [6:0]  sweep_index;

  assign ram_write = write_valid | sweep_active;
  assign ram_write_address = sweep_active ? sweep_index : write_counter[7:1];
  assign ram_write_data = sweep_active ? 64'd0 : {write_value, write_value};

  always_comb begin
    if (sweep_active)
      ram_write_mask = {64{1'b1}};
    else if (write_counter[0])
      ram_write_mask = {{32{1'b1}}, 32'd0};
    else
      ram_write_mask = {32'd0, {32{1'b1}}};
  end

  bge_ram_1r1w_128x64 u_ram (
    .wclk  (clk),
    .wen   (ram_write),
    .waddr (ram_write_address),
    .wdata (ram_write_data),
    .wmask (ram_write_mask),
    .rclk  (clk),
    .ren   (issue),
    .raddr (issue_counter[7:1]),
    .rdata (ram_read_data)
  );

  // UPDATE STAGE
  // A read is taken while three older updates have not reached the macro: the one in
  // this stage, the one in the write register and the one written at the read edge.
  // The last two are merged with the macro word on the way into this stage. The first
  // is only known at the end of its own cycle, so its sum is formed separately.

  logic        update_valid;
  logic [1:0]  update_op;
  logic [7:0]  update_counter;
  logic [31:0] update_operand;
  logic [1:0]  update_amount;
  logic        hit_ahead;
  logic        hit_write;
  logic        hit_second;
  logic        hit_update;              // the update ahead of this one has the same counter
  logic        take_operand;            // one-hot result select, registered to keep the loop short
  logic        take_loop;
  logic        take_older;
  logic [31:0] older_value;             // newest value not counting that update
  logic        second_valid;            // update written to the macro at this edge
  logic [7:0]  second_counter;
  logic [31:0] second_value;

  assign hit_ahead = update_valid & (update_op != OP_READ) & (update_counter == read_counter);
  assign hit_write = write_valid & (write_counter == read_counter);
  assign hit_second = second_valid & (second_counter == read_counter);

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_op <= read_op;
      update_counter <= read_counter;
      update_operand <= read_operand;
      update_amount <= read_amount;
      hit_update <= hit_ahead;
      take_operand <= read_op == OP_WRITE;
      take_loop <= (read_op != OP_WRITE) & hit_ahead;
      take_older <= (read_op != OP_WRITE) & ~hit_ahead;

      if (hit_write)
        older_value <= write_value;
      else if (hit_second)
        older_value <= second_value;
      else if (read_counter[0])
        older_value <= ram_read_data[63:32];
      else
        older_value <= ram_read_data[31:0];
    end
  end

  // UPDATE
  // Only the write register closes a loop, through its own adder and the final select.

  logic [31:0] current_value;
  logic [31:0] loop_sum;
  logic [31:0] older_sum;
  logic [31:0] result;
  logic        low_bits_clear;
  logic        reaches_zero;
  logic        goes_below;

  assign current_value = hit_update ? write_value : older_value;
  assign loop_sum = prefix_add(write_value, update_operand);
  assign older_sum = prefix_add(older_value, update_operand);

  assign result = ({32{take_operand}} & update_operand)
                | ({32{take_loop}} & loop_sum)
                | ({32{take_older}} & older_sum);

  // Zero and underflow come from comparing the old value with the amount, beside the adders.
  assign low_bits_clear = current_value[31:2] == 30'd0;
  assign reaches_zero = (update_op == OP_DEC) & low_bits_clear & (current_value[1:0] == update_amount);
  assign goes_below = (update_op == OP_DEC) & low_bits_clear & (current_value[1:0] < update_amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      second_valid <= 1'b0;
      csr_rsp_valid <= 1'b0;
    end else begin
      write_valid <= update_valid & (update_op != OP_READ);
      second_valid <= write_valid;
      csr_rsp_valid <= update_valid & (update_op[1] == 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_counter <= update_counter;
      write_value <= result;
      write_zero <= reaches_zero;
      write_underflow <= goes_below;
      csr_rsp_rdata <= current_value;
    end

    second_counter <= write_counter;
    second_value <= write_value;
  end

  assign underflow = write_valid & write_underflow;

  // SWEEP
  // The sweep takes the write port from its first cycle. An update still in the loop
  // then loses its write, which is harmless because its word is cleared as well.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 7'd1;

      if (sweep_index == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  // PENDING EVENTS
  // The bit of the held event stays set until the event is written into the completion
  // FIFO, so a zero of that counter before then merges with it. The bit clears from the
  // held counter instead of from the search, which keeps a decoder off the search path.

  logic [255:0] pending;
  logic [255:0] pending_set;
  logic [255:0] pending_clear;
  logic         held_valid;             // event waiting for the completion FIFO
  logic [7:0]   held_counter;           // also the last counter served
  logic         move;
  logic         event_fire;

  assign pending_set = (256'd1 << write_counter) & {256{write_valid & write_zero & events_enable}};
  assign zero_discarded = write_valid & write_zero & ~events_enable;
  assign pending_clear = (256'd1 << held_counter) & {256{event_fire}};

  assign evt_valid = held_valid & events_enable;
  assign evt_counter = held_counter;
  assign event_fire = evt_valid & evt_ready;
  assign event_sent = event_fire;

  // Round robin search
  // The lowest set bit above the last one served, else the lowest set bit below it,
  // else that bit again once its event has left. The base is kept decoded in flops,
  // and each group's summary is registered from the next map, so the search starts
  // from flops on both sides. Only the base group is searched live. Position 1 is
  // above the base exactly when the base is position 0, so the above masks take that
  // bit from the hot vectors, and position 0 is never above. A match in the base group
  // gives the new base bit and masks straight from a fill of the match bits, and a
  // match in another group is decoded from the registered summaries, so the live search
  // only selects among finished results.
  logic [255:0] pending_next;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [15:0]  base_group_hot;
  logic [15:0]  base_bit_hot;
  logic [15:2]  base_bits_above;
  logic [15:0]  base_bits_below;
  logic [15:2]  base_groups_above;
  logic [15:0]  base_groups_below;
  logic [15:0]  base_group_bits;
  logic [15:0]  bits_above;
  logic [15:0]  bits_below;
  logic [15:0]  groups_above;
  logic [15:0]  groups_below;
  logic         base_again;

  assign pending_next = (pending & ~pending_clear) | pending_set;

  always_comb begin
    base_group_bits = '0;

    for (int g = 0; g < 16; g++)
      base_group_bits = base_group_bits | (pending[16 * g +: 16] & {16{base_group_hot[g]}});
  end

  assign bits_above = base_group_bits & {base_bits_above, base_bit_hot[0], 1'b0};
  assign bits_below = base_group_bits & base_bits_below;
  assign groups_above = group_any & {base_groups_above, base_group_hot[0], 1'b0};
  assign groups_below = group_any & base_groups_below;
  assign base_again = ~held_valid & (|(base_group_bits & base_bit_hot));

  // Match in the base group
  logic [15:0] above_fill;              // from the lowest match above the base upward
  logic [15:0] below_fill;
  logic        found_above;
  logic        found_below;

  assign above_fill = fill_up_16(bits_above);
  assign below_fill = fill_up_16(bits_below);
  assign found_above = above_fill[15];
  assign found_below = below_fill[15];

  // Match in another group
  logic        found_far;
  logic [3:0]  far_group;
  logic [3:0]  far_bit;
  logic [15:0] far_groups_above;
  logic [15:0] far_bits_above;

  assign found_far = (|groups_above) | (|groups_below);
  assign far_group = (|groups_above) ? lowest_of_16(groups_above) : lowest_of_16(groups_below);
  assign far_bit = group_first[far_group];
  assign far_groups_above = above_of_16(far_group);
  assign far_bits_above = above_of_16(far_bit);

  assign move = (found_above | found_far | found_below | base_again)
              & events_enable & (~held_valid | event_fire);

  // A zero in the cycle its event leaves sets the bit again, so that completion is not lost.
  always_ff @(posedge clk) begin
    if (!rst_n | sweep_active) begin
      pending <= '0;
      group_any <= '0;
      held_valid <= 1'b0;
      held_counter <= 8'd255;
      base_group_hot <= 16'h8000;
      base_bit_hot <= 16'h8000;
      base_bits_above <= '0;
      base_bits_below <= 16'h7FFF;
      base_groups_above <= '0;
      base_groups_below <= 16'h7FFF;
    end else begin
      pending <= pending_next;

      for (int g = 0; g < 16; g++)
        group_any[g] <= |pending_next[16 * g +: 16];

      if (move)
        held_valid <= 1'b1;
      else if (event_fire)
        held_valid <= 1'b0;

      // A move on base_again alone keeps the base.
      if (move & found_above) begin
        held_counter[3:0] <= lowest_of_16(bits_above);
        base_bit_hot <= above_fill & ~(above_fill << 1);
        base_bits_above <= above_fill[14:1];
        base_bits_below <= ~above_fill;
      end else if (move & found_far) begin
        held_counter <= {far_group, far_bit};
        base_group_hot <= 16'd1 << far_group;
        base_bit_hot <= 16'd1 << far_bit;
        base_bits_above <= far_bits_above[15:2];
        base_bits_below <= ~far_bits_above & ~(16'd1 << far_bit);
        base_groups_above <= far_groups_above[15:2];
        base_groups_below <= ~far_groups_above & ~(16'd1 << far_group);
      end else if (move & found_below) begin
        held_counter[3:0] <= lowest_of_16(bits_below);
        base_bit_hot <= below_fill & ~(below_fill << 1);
        base_bits_above <= below_fill[14:1];
        base_bits_below <= ~below_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      group_first[g] <= lowest_of_16(pending_next[16 * g +: 16]);
  end

  assign pending_any = (|group_any) | held_valid;
  assign busy = read_valid | update_valid | write_valid | sweep_active;

endmodule
