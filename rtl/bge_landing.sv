// Landing buffer for response lines, with its bank scheduler and credit return.
module bge_landing (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flit_rsp_valid,
  input  logic [7:0]   flit_rsp_tag,
  input  logic [511:0] flit_rsp_data,
  output logic         flit_rsp_credit,
  input  logic         credit_start,

  output logic [7:0]   query_tag,
  output logic         query_valid,         // beat 0 registered, its tag checked
  input  logic         query_outstanding,
  output logic         free_valid,
  output logic [7:0]   free_tag,

  output logic         rd_valid,
  output logic [7:0]   rd_tag,
  input  logic [62:54] rd_entry,

  output logic         line_read_valid,
  output logic         line_read_buffer,
  output logic         line_read_continue,
  output logic [1:0]   bank0_capture,
  output logic [1:0]   bank1_capture,
  output logic [511:0] bank0_rdata,
  output logic [511:0] bank1_rdata,
  input  logic         buffer_release,      // oldest line buffer released

  output logic         land_busy,
  output logic         land_wake_spad,
  output logic         line_landed,
  output logic         stray
);

  localparam int SLOTS = 64;

  // Set every bit at or above a set bit, in six levels.
  function automatic logic [SLOTS-1:0] fill_up(input logic [SLOTS-1:0] value);
    logic [SLOTS-1:0] result;
    result = value;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Index of the single set bit of a one-hot vector.
  function automatic logic [5:0] encode(input logic [SLOTS-1:0] onehot);
    logic [5:0] index;
    logic [SLOTS-1:0] column;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        column[i] = 1'((i >> b) & 1);
      end
      index[b] = |(onehot & column);
    end
    return index;
  endfunction

  // INPUT REGISTER

  logic         in_valid;
  logic         in_beat1;
  logic [7:0]   in_tag;
  logic [511:0] in_data;
  logic         await_beat1;        // next beat on the port is a beat 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_beat1    <= 1'b0;
      await_beat1 <= 1'b0;
    end else begin
      in_valid <= flit_rsp_valid;
      if (flit_rsp_valid) begin
        in_beat1    <= await_beat1;
        await_beat1 <= !await_beat1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_tag  <= flit_rsp_tag;
    in_data <= flit_rsp_data;
  end

  logic beat0;
  logic beat1;

  assign beat0 = in_valid && !in_beat1;
  assign beat1 = in_valid && in_beat1;

  // LINE IN PROGRESS

  logic [5:0] next_slot;
  logic [5:0] line_slot;
  logic [7:0] line_tag;
  logic       line_stray;

  assign query_tag = in_tag;
  assign query_valid = beat0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_stray <= 1'b0;
    end else if (beat0) begin
      line_stray <= !query_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      line_slot <= next_slot;
      line_tag  <= in_tag;
    end
  end

  logic incoming;
  logic stray_free;

  assign incoming   = beat1 && !line_stray;
  assign stray_free = beat1 && line_stray;

  // READY QUEUE AND PICK

  logic [SLOTS-1:0] queue_valid;
  logic [5:0]       queue_slot [SLOTS];
  logic [7:0]       queue_tag  [SLOTS];

  logic             successor_valid;    // last picked line is not the last of its descriptor
  logic [7:0]       successor_tag;
  logic             second_read;
  logic             target;             // line buffer that the next pick fills
  logic [1:0]       buffers_used;       // line buffers holding a picked line

  logic [SLOTS-1:0] successor_hit;      // queued line whose tag is the successor tag
  logic [5:0]       successor_slot;
  logic             successor_queued;
  logic             successor_incoming;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      logic [SLOTS-1:0] column;
      for (int i = 0; i < SLOTS; i++) begin
        column[i] = queue_slot[i][b];
      end
      successor_slot[b] = |(successor_hit & column);
    end
  end

  assign successor_queued   = |successor_hit;
  assign successor_incoming = incoming && successor_valid && line_tag == successor_tag;

  logic       from_queue;
  logic       offer;
  logic       pick;
  logic       pick_continue;
  logic [5:0] pick_slot;
  logic [7:0] pick_tag;

  assign from_queue    = successor_queued || (queue_valid[0] && !successor_incoming);
  assign offer         = !second_read && (queue_valid[0] || incoming);
  assign pick          = offer && (buffers_used != 2'd2 || buffer_release);
  assign pick_continue = successor_queued || successor_incoming;

  always_comb begin
    if (successor_queued) begin
      pick_slot = successor_slot;
    end else if (from_queue) begin
      pick_slot = queue_slot[0];
    end else begin
      pick_slot = line_slot;
    end

    if (pick_continue) begin
      pick_tag = successor_tag;
    end else if (from_queue) begin
      pick_tag = queue_tag[0];
    end else begin
      pick_tag = line_tag;
    end
  end

  // QUEUE UPDATE

  logic             remove;
  logic             insert;
  logic [SLOTS-1:0] remove_at;
  logic [SLOTS-1:0] shift;
  logic [SLOTS-1:0] kept_valid;
  logic [SLOTS-1:0] insert_at;

  assign remove    = pick && from_queue;
  assign insert    = incoming && !(pick && !from_queue);
  assign remove_at = successor_queued ? fill_up(successor_hit) : '1;

  // Entries at and above the removed one move down by one, so the head stays the oldest line.
  assign shift = remove_at & {SLOTS{remove}};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (i == SLOTS - 1) begin
        kept_valid[i] = queue_valid[i] && !shift[i];
      end else begin
        kept_valid[i] = shift[i] ? queue_valid[i+1] : queue_valid[i];
      end

      if (remove) begin
        insert_at[i] = queue_valid[i] && (i == SLOTS - 1 || !queue_valid[(i+1)%SLOTS]);
      end else begin
        insert_at[i] = !queue_valid[i] && (i == 0 || queue_valid[(i+SLOTS-1)%SLOTS]);
      end
    end
  end

  // The successor tag changes only in the cycle after a pick, when nothing is removed, and the
  // hit bits are then compared afresh on the next queue. Otherwise they move with their
  // entries, so the pick never waits for 64 tag compares.
  logic [SLOTS-1:0] queue_valid_next;
  logic [7:0]       queue_tag_next [SLOTS];
  logic [SLOTS-1:0] successor_hit_next;
  logic [SLOTS-1:0] append_at;
  logic [SLOTS-1:0] queue_match;
  logic             line_match;

  // The recompare cycle never removes an entry, so it sees the queue without the pick.
  // Each entry and the line in progress are compared with the read entry on their own,
  // and the incoming line selects between them only after the compares, which keeps
  // the beat decode off the compare inputs.
  assign append_at  = ~queue_valid & {queue_valid[SLOTS-2:0], 1'b1};
  assign line_match = !rd_entry[62] && line_tag == rd_entry[61:54];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      queue_match[i] = queue_valid[i] && !rd_entry[62] && queue_tag[i] == rd_entry[61:54];
    end
  end

  always_comb begin
    queue_valid_next = kept_valid | (insert_at & {SLOTS{insert}});
    for (int i = 0; i < SLOTS; i++) begin
      if (insert && insert_at[i]) begin
        queue_tag_next[i] = line_tag;
      end else if (shift[i] && i < SLOTS - 1) begin
        queue_tag_next[i] = queue_tag[(i+1)%SLOTS];
      end else begin
        queue_tag_next[i] = queue_tag[i];
      end

      if (line_read_valid) begin
        successor_hit_next[i] = (incoming && append_at[i]) ? line_match : queue_match[i];
      end else if (insert && insert_at[i]) begin
        successor_hit_next[i] = successor_incoming;
      end else if (shift[i]) begin
        successor_hit_next[i] = i < SLOTS - 1 && successor_hit[(i+1)%SLOTS];
      end else begin
        successor_hit_next[i] = successor_hit[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      successor_hit <= '0;
    end else begin
      queue_valid   <= queue_valid_next;
      successor_hit <= successor_hit_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      queue_tag[i] <= queue_tag_next[i];
      if (insert && insert_at[i]) begin
        queue_slot[i] <= line_slot;
      end else if (shift[i] && i < SLOTS - 1) begin
        queue_slot[i] <= queue_slot[(i+1)%SLOTS];
      end
    end
  end

  // SUCCESSOR OF THE LAST PICK

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      successor_valid <= 1'b0;
    end else if (line_read_valid) begin
      successor_valid <= !rd_entry[62];
    end
  end

  always_ff @(posedge clk) begin
    if (line_read_valid) begin
      successor_tag <= rd_entry[61:54];
    end
  end

  assign rd_valid = pick;
  assign rd_tag   = pick_tag;

  // BANK SCHEDULE

  // A pick reads first the bank that the next arriving beat cannot use, then the other bank
  // in the following cycle. Consecutive writes always alternate banks, so neither read can
  // meet a write and every cycle can start a line.
  logic       first_bank;
  logic [5:0] read_slot;
  logic       read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_read <= 1'b0;
      first_bank  <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      second_read <= pick;
      if (pick) begin
        first_bank  <= await_beat1;
        read_buffer <= target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_slot <= pick_slot;
    end
  end

  logic       bank0_read;
  logic       bank1_read;
  logic       bank0_write;
  logic       bank1_write;
  logic [5:0] read_address;
  logic [5:0] bank0_address;
  logic [5:0] bank1_address;

  assign bank0_read    = (pick && !await_beat1) || (second_read && first_bank);
  assign bank1_read    = (pick && await_beat1) || (second_read && !first_bank);
  assign bank0_write   = beat0;
  assign bank1_write   = incoming;
  assign read_address  = second_read ? read_slot : pick_slot;
  assign bank0_address = bank0_write ? next_slot : read_address;
  assign bank1_address = bank1_write ? line_slot : read_address;

  bge_ram_1rw_64x256 u_bank0_lo (
    .clk   (clk),
    .ce    (bank0_write || bank0_read),
    .we    (bank0_write),
    .addr  (bank0_address),
    .wdata (in_data[255:0]),
    .rdata (bank0_rdata[255:0])
  );

  bge_ram_1rw_64x256 u_bank0_hi (
    .clk   (clk),
    .ce    (bank0_write || bank0_read),
    .we    (bank0_write),
    .addr  (bank0_address),
    .wdata (in_data[511:256]),
    .rdata (bank0_rdata[511:256])
  );

  bge_ram_1rw_64x256 u_bank1_lo (
    .clk   (clk),
    .ce    (bank1_write || bank1_read),
    .we    (bank1_write),
    .addr  (bank1_address),
    .wdata (in_data[255:0]),
    .rdata (bank1_rdata[255:0])
  );

  bge_ram_1rw_64x256 u_bank1_hi (
    .clk   (clk),
    .ce    (bank1_write || bank1_read),
    .we    (bank1_write),
    .addr  (bank1_address),
    .wdata (in_data[511:256]),
    .rdata (bank1_rdata[511:256])
  );

  // LINE BUFFER HANDSHAKE

  // The tag entry of a pick is read in the cycle of its second bank read.
  assign line_read_valid  = second_read;
  assign line_read_buffer = read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target             <= 1'b0;
      buffers_used       <= '0;
      line_read_continue <= 1'b0;
      bank0_capture      <= '0;
      bank1_capture      <= '0;
    end else begin
      if (pick) begin
        target <= !target;
      end
      buffers_used <= buffers_used + 2'(pick) - 2'(buffer_release);
      if (pick) begin
        line_read_continue <= pick_continue;
      end
      for (int b = 0; b < 2; b++) begin
        bank0_capture[b] <= bank0_read && (second_read ? read_buffer : target) == 1'(b);
        bank1_capture[b] <= bank1_read && (second_read ? read_buffer : target) == 1'(b);
      end
    end
  end

  // TAG FREE

  assign free_valid = second_read;

  always_ff @(posedge clk) begin
    if (pick) begin
      free_tag <= pick_tag;
    end
  end

  // FREE SLOTS

  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] occupied_next;
  logic [SLOTS-1:0] first_free;

  always_comb begin
    occupied_next = occupied;
    if (beat0) begin
      occupied_next[next_slot] = 1'b1;
    end
    if (second_read) begin
      occupied_next[read_slot] = 1'b0;
    end
    if (stray_free) begin
      occupied_next[line_slot] = 1'b0;
    end
  end

  // Lowest free slot: free, with no free slot below it.
  assign first_free = ~occupied_next & ~fill_up(~occupied_next << 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied  <= '0;
      next_slot <= '0;
    end else begin
      occupied  <= occupied_next;
      next_slot <= encode(first_free);
    end
  end

  // CREDIT RETURN

  logic       credit_started;
  logic [6:0] credit_count;       // credits owed to the flit layer
  logic [6:0] credit_add;

  // The count is formed from flops with and without a stray line's credit, and the
  // stray, which follows the beat decode, only selects between the two.
  (* keep *) logic [6:0] credit_next;
  (* keep *) logic [6:0] credit_next_stray;

  assign credit_add = (credit_start && !credit_started ? 7'd64 : 7'd0)
                    + {6'd0, second_read};
  assign credit_next = credit_count + credit_add - {6'd0, credit_count != '0};
  assign credit_next_stray = credit_next + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_started  <= 1'b0;
      credit_count    <= '0;
      flit_rsp_credit <= 1'b0;
    end else begin
      credit_started  <= credit_started || credit_start;
      flit_rsp_credit <= credit_count != '0;
      credit_count    <= stray_free ? credit_next_stray : credit_next;
    end
  end

  // EVENTS AND ACTIVITY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_landed    <= 1'b0;
      stray          <= 1'b0;
      land_busy      <= 1'b0;
      land_wake_spad <= 1'b0;
    end else begin
      line_landed    <= beat1;
      stray          <= stray_free;
      land_busy      <= in_valid || await_beat1 || |occupied || credit_count != '0
                     || flit_rsp_credit || line_landed || stray || second_read
                     || |bank0_capture || |bank1_capture
                     || (credit_start && !credit_started);
      land_wake_spad <= in_valid || await_beat1 || |occupied
                     || line_read_valid || |bank0_capture || |bank1_capture;
    end
  end

endmodule
