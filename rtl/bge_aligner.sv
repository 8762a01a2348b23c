// Byte aligner that rotates landed lines onto scratchpad words and merges line boundaries.
module bge_aligner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         line_read_valid,
  input  logic         line_read_buffer,
  input  logic         line_read_continue,
  input  logic [53:0]  rd_entry,
  input  logic [1:0]   bank0_capture,
  input  logic [1:0]   bank1_capture,
  input  logic [511:0] bank0_rdata,
  input  logic [511:0] bank1_rdata,
  output logic         buffer_release,      // oldest line buffer released

  output logic         out_valid,
  input  logic         out_ready_next,
  output logic [25:0]  out_addr,
  output logic [511:0] out_data,
  output logic [63:0]  out_strb,
  output logic [7:0]   out_counter,
  output logic [1:0]   out_lines,
  output logic         busy
);

  // Bits at or above a position, and at or below it, as a decode and six fill levels.
  function automatic logic [63:0] at_or_above(input logic [5:0] position);
    logic [63:0] result;
    result = 64'd1 << position;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [63:0] at_or_below(input logic [5:0] position);
    logic [63:0] result;
    result = 64'd1 << position;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result >> step);
    end
    return result;
  endfunction

  // LINE BUFFERS

  logic [511:0] beat0_data [2];
  logic [511:0] beat1_data [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank0_capture[b]) begin
        beat0_data[b] <= bank0_rdata;
      end
      if (bank1_capture[b]) begin
        beat1_data[b] <= bank1_rdata;
      end
    end
  end

  // TAG ENTRY

  logic        entry_valid;
  logic        entry_buffer;
  logic        entry_continue;
  logic [31:0] entry_address;
  logic [6:0]  entry_first;
  logic [6:0]  entry_last;
  logic [7:0]  entry_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= line_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read_valid) begin
      entry_buffer   <= line_read_buffer;
      entry_continue <= line_read_continue;
      entry_address  <= rd_entry[31:0];
      entry_first    <= rd_entry[38:32];
      entry_last     <= rd_entry[45:39];
      entry_counter  <= rd_entry[53:46];
    end
  end

  // LINE GEOMETRY

  // Line byte p lands on scratchpad byte (address - first) + p, so every beat rotates by the
  // same shift and beat k feeds words k and k + 1 of the line. The word under line byte 0 is
  // kept as the entry's own word and a borrow of 0 to 2, and the rotate stage subtracts it.
  // In line words, the valid bytes run from first + shift, which is the borrow above the low
  // address bits, to last + shift.
  logic [5:0] shift;
  logic [1:0] borrow;
  logic [7:0] end_sum;

  assign shift   = entry_address[5:0] - entry_first[5:0];
  assign borrow  = {1'b0, entry_first[6]} + {1'b0, entry_address[5:0] < entry_first[5:0]};
  assign end_sum = {1'b0, entry_last} + {2'b0, shift};

  // CONTINUATION CHECK

  // A successor flag from the landing can be stale: the successor may have left first and its
  // tag been reissued. Merge only when the line also starts at byte 0 right behind the
  // previous line in the scratchpad, with the same counter. The expected address takes two
  // cycles, which is the least distance between two entries.
  logic        follow_step;
  logic [24:0] follow_base;
  logic        follow_carry;
  logic [6:0]  follow_low;
  logic [24:0] follow_high;
  logic [7:0]  follow_counter;
  logic        follows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_step <= 1'b0;
    end else begin
      follow_step <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      follow_base    <= entry_address[31:7];
      follow_carry   <= entry_address[6:0] >= entry_first;
      follow_low     <= entry_address[6:0] - entry_first;
      follow_counter <= entry_counter;
    end
    if (follow_step) begin
      follow_high <= follow_base + {24'd0, follow_carry};
    end
  end

  assign follows = entry_continue && entry_first == 7'd0 && entry_counter == follow_counter
                && entry_address[6:0] == follow_low && entry_address[31:7] == follow_high;

  logic [1:0]  line_ready;
  logic        line_continue [2];
  logic [5:0]  line_shift    [2];
  logic [1:0]  line_borrow   [2];
  logic [5:0]  line_low      [2];   // position of the first byte in its word
  logic [7:0]  line_end      [2];   // position of the last byte in line words
  logic [25:0] line_word     [2];
  logic [7:0]  line_counter  [2];

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      line_continue[entry_buffer] <= follows;
      line_shift[entry_buffer]    <= shift;
      line_borrow[entry_buffer]   <= borrow;
      line_low[entry_buffer]      <= entry_address[5:0];
      line_end[entry_buffer]      <= end_sum;
      line_word[entry_buffer]     <= entry_address[31:6];
      line_counter[entry_buffer]  <= entry_counter;
    end
  end

  // SLOT SELECTION

  logic        head;
  logic        phase;               // beat 1 of the head line is next
  logic        tail_due;            // held word carries the last bytes of a line
  logic [25:0] tail_word;
  logic [1:0]  tail_borrow;
  logic [7:0]  tail_counter;

  logic        do_beat0;
  logic        do_beat1;
  logic        do_flush;
  logic        merge;
  logic        slot_valid;
  logic        staged_valid;
  logic        staged_write;

  // A held tail waits only for a successor that is ready to follow in the next slot.
  assign do_beat1   = phase;
  assign do_flush   = !phase && tail_due && !(line_ready[head] && line_continue[head]);
  assign do_beat0   = !phase && line_ready[head] && !do_flush;
  assign merge      = do_beat0 && tail_due;
  assign slot_valid = do_beat0 || do_beat1 || do_flush;

  // STALL

  // The stall reaches about two thousand flops and the landing's pick, so the load, stage
  // load and release signals are registered. They are computed a cycle early from the next
  // state here and the skid buffer's ready for the next cycle.
  logic load;                       // output register can take a word
  logic stage_load;                 // staged beat can take a slot
  logic head_next;
  logic phase_next;
  logic staged_valid_next;
  logic out_valid_next;
  logic load_next;
  logic stage_load_next;

  always_comb begin
    head_next         = head;
    phase_next        = phase;
    staged_valid_next = staged_valid;
    out_valid_next    = out_valid;
    if (stage_load) begin
      staged_valid_next = slot_valid;
      if (do_beat1) begin
        head_next  = !head;
        phase_next = 1'b0;
      end else if (do_beat0) begin
        phase_next = 1'b1;
      end
    end
    if (load) begin
      out_valid_next = staged_valid && staged_write;
    end
  end

  // The skid buffer's ready carries spad_wr_ready, which leaves 369 ps, so it must be the
  // last term of every stall register. Synthesis times every input as if it arrived with
  // the clock, so the terms from this side are kept as nets of their own.
  (* keep *) logic       out_free_next;       // output register empty next cycle
  (* keep *) logic       stage_free_next;     // staged slot can move on without the port
  (* keep *) logic [3:0] source_next;         // beat 0 of buffer 0 or 1, beat 1 of buffer 0 or 1

  assign out_free_next   = !out_valid_next;
  assign stage_free_next = !staged_valid_next || !out_valid_next;
  assign source_next     = {phase_next && head_next, phase_next && !head_next,
                            !phase_next && head_next, !phase_next && !head_next};

  assign load_next       = out_free_next || out_ready_next;
  assign stage_load_next = stage_free_next || out_ready_next;

  // The staged beat takes its source from a registered one-hot select, holding included,
  // so no control decode sits in front of its 512-bit fanout. A line buffer is released
  // when its beat 1 is staged. The landing's pick takes its own register for that, which
  // drives nothing else. Buffers are filled and released in the same order, so one bit
  // says which, and the pick needs no choice of buffer.
  logic [4:0] beat_select;          // hold, beat 0 of buffer 0 or 1, beat 1 of buffer 0 or 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load           <= 1'b1;
      stage_load     <= 1'b1;
      beat_select    <= 5'b00001;
      buffer_release <= 1'b0;
    end else begin
      load           <= load_next;
      stage_load     <= stage_load_next;
      beat_select[0] <= !stage_load_next;
      for (int s = 0; s < 4; s++) begin
        beat_select[s+1] <= stage_load_next && source_next[s];
      end
      buffer_release <= stage_load_next && phase_next;
    end
  end

  // SLOT MASK

  logic [1:0]  end_word;
  logic [63:0] upper;
  logic [63:0] from_first;
  logic [63:0] to_last;
  logic [63:0] word_mask [3];
  logic [63:0] slot_mask;

  assign end_word = line_end[head][7:6];

  assign upper      = at_or_above(line_shift[head]);
  assign from_first = at_or_above(line_low[head]);
  assign to_last    = at_or_below(line_end[head][5:0]);

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      for (int j = 0; j < 64; j++) begin
        word_mask[w][j] = (line_borrow[head] < 2'(w) || (line_borrow[head] == 2'(w) && from_first[j]))
                       && (end_word > 2'(w) || (end_word == 2'(w) && to_last[j]));
      end
    end
    for (int j = 0; j < 64; j++) begin
      if (phase) begin
        slot_mask[j] = upper[j] ? word_mask[1][j] : word_mask[2][j];
      end else begin
        slot_mask[j] = upper[j] ? word_mask[0][j] : word_mask[1][j];
      end
    end
  end

  // The slot carries its line's entry word and a signed step to its own word, and the
  // addition happens beside the rotator.
  logic [25:0] slot_word;
  logic [2:0]  slot_step;
  logic [1:0]  slot_lines;
  logic        slot_write;

  always_comb begin
    if (do_flush) begin
      slot_word  = tail_word;
      slot_step  = 3'd2 - {1'b0, tail_borrow};
      slot_lines = 2'd1;
      slot_write = 1'b1;
    end else if (phase) begin
      slot_word  = line_word[head];
      slot_step  = 3'd1 - {1'b0, line_borrow[head]};
      slot_lines = {1'b0, end_word == 2'd1};
      slot_write = line_borrow[head] <= 2'd1 && end_word >= 2'd1;
    end else begin
      slot_word  = line_word[head];
      slot_step  = 3'd0 - {1'b0, line_borrow[head]};
      slot_lines = {1'b0, merge} + {1'b0, end_word == 2'd0};
      slot_write = line_borrow[head] == 2'd0 || merge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= 1'b0;
      phase      <= 1'b0;
      tail_due   <= 1'b0;
      line_ready <= '0;
    end else begin
      if (entry_valid) begin
        line_ready[entry_buffer] <= 1'b1;
      end
      head  <= head_next;
      phase <= phase_next;
      if (stage_load && slot_valid) begin
        if (do_beat1) begin
          tail_due         <= end_word == 2'd2;
          line_ready[head] <= 1'b0;
        end else begin
          tail_due <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load && do_beat1) begin
      tail_word    <= line_word[head];
      tail_borrow  <= line_borrow[head];
      tail_counter <= line_counter[head];
    end
  end

  // STAGED BEAT

  logic         staged_flush;
  logic         staged_beat;        // valid slot that rotates a beat
  logic         staged_use_held;    // lower bytes come from the held word
  logic [511:0] staged_data;
  logic [63:0]  staged_upper;
  logic [63:0]  staged_mask;
  logic [25:0]  staged_word;
  logic [2:0]   staged_step;
  logic [7:0]   staged_counter;
  logic [1:0]   staged_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_beat  <= 1'b0;
    end else begin
      staged_valid <= staged_valid_next;
      if (stage_load) begin
        staged_beat <= do_beat0 || do_beat1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_flush    <= do_flush;
      staged_use_held <= phase || merge;
      staged_write    <= slot_write;
      staged_upper    <= upper;
      staged_mask     <= slot_mask;
      staged_word     <= slot_word;
      staged_step     <= slot_step;
      staged_counter  <= do_flush ? tail_counter : line_counter[head];
      staged_lines    <= slot_lines;
    end
  end

  // One rotate select drove 512 multiplexers a bit through a 340 ps buffer tree, and six
  // levels of 2:1 multiplexers took about 450 ps more. The shift is now taken as three
  // base-4 digits, each decoded to four one-hot selects, and every 4:1 AND-OR level moves
  // bytes by 4^k times digit k. The top digit is applied as the staged beat loads, where
  // the source select leaves room, so the rotate stage keeps two levels. Its selects are
  // registered with the source select, from the shift of the line that the next slot
  // reads, and bypass line_shift when that line's entry arrives in the same cycle. Every
  // group of 4 bytes has its own copy of each select, so a select bit drives 32 pins or
  // fewer. The copies always hold one value, and keep on the process (not on the signal)
  // is what stops synthesis from merging them.
  localparam int SHIFT_COPIES = 16;

  logic [5:0]                        shift_next;
  logic [1:0][3:0]                   shift_digits;
  logic [SHIFT_COPIES-1:0][1:0][3:0] staged_shift_copy;   // digits 0 and 1 of the staged beat
  logic [SHIFT_COPIES-1:0][3:0]      source_shift_copy;   // digit 2 of the beat being staged

  assign shift_next = entry_valid && entry_buffer == head_next ? shift : line_shift[head_next];

  (* keep *)
  always_ff @(posedge clk) begin
    for (int c = 0; c < SHIFT_COPIES; c++) begin
      source_shift_copy[c] <= 4'b0001 << shift_next[5:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      shift_digits[k] = 4'b0001 << line_shift[head][2*k +: 2];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (stage_load) begin
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        staged_shift_copy[c] <= shift_digits;
      end
    end
  end

  logic [511:0] source_data;

  assign source_data = (beat0_data[0] & {512{beat_select[1]}})
                     | (beat0_data[1] & {512{beat_select[2]}})
                     | (beat1_data[0] & {512{beat_select[3]}})
                     | (beat1_data[1] & {512{beat_select[4]}});

  logic [511:0] source_rotated;

  for (genvar j = 0; j < 64; j++) begin : source_byte
    assign source_rotated[8*j +: 8] = (source_data[8*j +: 8]                & {8{source_shift_copy[j / 4][0]}})
                                    | (source_data[8*((j - 16) & 63) +: 8] & {8{source_shift_copy[j / 4][1]}})
                                    | (source_data[8*((j - 32) & 63) +: 8] & {8{source_shift_copy[j / 4][2]}})
                                    | (source_data[8*((j - 48) & 63) +: 8] & {8{source_shift_copy[j / 4][3]}});
  end

  always_ff @(posedge clk) begin
    staged_data <= (staged_data & {512{beat_select[0]}}) | source_rotated;
  end

  // ROTATE AND MERGE

  logic [511:0] rotated;
  logic [511:0] held_data;
  logic [63:0]  held_strb;
  logic [63:0]  word_strb;
  logic [63:0]  tail_strb;

  // Output bytes 4c to 4c+3 of both levels take their selects from copy c.
  wire [2:0][511:0] rotate_level;

  assign rotate_level[0] = staged_data;

  for (genvar level = 0; level < 2; level++) begin : rotate_stage
    localparam int STRIDE = 1 << (2 * level);
    for (genvar j = 0; j < 64; j++) begin : rotate_byte
      assign rotate_level[level + 1][8*j +: 8] =
          (rotate_level[level][8*j +: 8]                       & {8{staged_shift_copy[j / 4][level][0]}})
        | (rotate_level[level][8*((j - STRIDE) & 63) +: 8]     & {8{staged_shift_copy[j / 4][level][1]}})
        | (rotate_level[level][8*((j - 2 * STRIDE) & 63) +: 8] & {8{staged_shift_copy[j / 4][level][2]}})
        | (rotate_level[level][8*((j - 3 * STRIDE) & 63) +: 8] & {8{staged_shift_copy[j / 4][level][3]}});
    end
  end

  assign rotated = rotate_level[2];

  // The merge selects of every byte are formed from registers alone, so that a rotated
  // byte passes a single AND-OR gate into out_data or held_data, the stall included. Keep
  // stops synthesis from folding them back in behind the rotator.
  (* keep *) logic [63:0] take_rotated;     // out_data byte loads from the rotator
  (* keep *) logic [63:0] take_held;        // out_data byte loads from the held word
  (* keep *) logic [63:0] take_tail;        // held_data byte loads from the rotator

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (staged_flush) begin
        word_strb[j] = held_strb[j];
      end else if (staged_upper[j]) begin
        word_strb[j] = staged_mask[j];
      end else begin
        word_strb[j] = held_strb[j] && staged_use_held;
      end
      tail_strb[j]    = staged_mask[j] && !staged_upper[j];
      take_rotated[j] = load && !staged_flush && staged_upper[j] && staged_mask[j];
      take_held[j]    = load && (staged_flush || (!staged_upper[j] && staged_use_held));
      take_tail[j]    = load && staged_beat && tail_strb[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      held_data[8*j +: 8] <= (rotated[8*j +: 8] & {8{take_tail[j]}})
                           | (held_data[8*j +: 8] & {8{!(load && staged_beat)}});
    end
    if (load && staged_beat) begin
      held_strb <= tail_strb;
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  // The data takes the stall with no logic in front of its fanout, so it also loads while
  // the staged slot is empty.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      out_data[8*j +: 8] <= (rotated[8*j +: 8] & {8{take_rotated[j]}})
                          | (held_data[8*j +: 8] & {8{take_held[j]}})
                          | (out_data[8*j +: 8] & {8{!load}});
    end
    if (load) begin
      out_addr    <= staged_word + {{23{staged_step[2]}}, staged_step};
      out_strb    <= word_strb;
      out_counter <= staged_counter;
      out_lines   <= staged_lines;
    end
  end

  assign busy = line_read_valid || |bank0_capture || |bank1_capture || entry_valid
             || line_ready[0] || line_ready[1] || phase || tail_due || staged_valid || out_valid;

endmodule
