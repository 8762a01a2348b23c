// Scratchpad write port with a two-entry write buffer and the line decrement.
module bge_spad_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready_next,
  input  logic [25:0]  in_addr,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_strb,
  input  logic [63:0]  in_ecc,
  input  logic [7:0]   in_counter,
  input  logic [1:0]   in_lines,

  output logic         spad_wr_valid,
  input  logic         spad_wr_ready,
  output logic [25:0]  spad_wr_addr,
  output logic [511:0] spad_wr_data,
  output logic [63:0]  spad_wr_strb,
  output logic [63:0]  spad_wr_ecc,

  output logic         dec_valid,
  output logic [7:0]   dec_counter,
  output logic [1:0]   dec_count,
  output logic         write_done,

  input  logic         aligner_busy,
  output logic         spad_busy
);

  // OCCUPANCY

  logic write_ptr;
  logic read_ptr;
  logic full;                       // both entries hold a word
  logic push;
  logic accepted;
  logic full_next;
  logic head_valid;                 // copy of spad_wr_valid for the aligner and the decrement
  logic head_taken;                 // accepted, on head_valid
  (* keep *) logic room_kept;       // room for a word next cycle even if nothing is taken

  // spad_wr_ready reaches only the pointer, occupancy and decrement flops here and the
  // aligner's registered stall. It must not steer an entry load, because the 470 ps input
  // delay leaves no time for a buffer tree over the 1,352 entry flops.
  assign push     = in_valid && !full;
  assign accepted = spad_wr_valid && spad_wr_ready;

  // accepted reaches the pointer copies through a buffer tree. The aligner's stall, about
  // 50 um away, and the decrement take the write from their own copy of spad_wr_valid
  // instead, so that they are not leaves of that tree. Keep on room_kept leaves
  // spad_wr_ready as the last term of the aligner's ready, since synthesis times every
  // input as if it arrived with the clock.
  assign head_taken = head_valid && spad_wr_ready;
  assign room_kept  = !full && !(push && spad_wr_valid);

  assign full_next     = !accepted && !room_kept;
  assign in_ready_next = room_kept || head_taken;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spad_wr_valid <= 1'b0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
      write_ptr     <= 1'b0;
      read_ptr      <= 1'b0;
    end else begin
      spad_wr_valid <= push || full || (spad_wr_valid && !accepted);
      head_valid    <= push || full || (spad_wr_valid && !accepted);
      full          <= full_next;
      write_ptr     <= write_ptr ^ push;
      read_ptr      <= read_ptr ^ accepted;
    end
  end

  // ENTRIES

  logic [25:0]  entry_addr    [2];
  logic [511:0] entry_data    [2];
  logic [63:0]  entry_strb    [2];
  logic [63:0]  entry_ecc     [2];
  logic [7:0]   entry_counter [2];
  logic [1:0]   entry_lines   [2];

  // The check bits are computed ahead of the entries, so they leave with their word.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && write_ptr == 1'(e)) begin
        entry_addr[e]    <= in_addr;
        entry_data[e]    <= in_data;
        entry_strb[e]    <= in_strb;
        entry_ecc[e]     <= in_ecc;
        entry_counter[e] <= in_counter;
        entry_lines[e]   <= in_lines;
      end
    end
  end

  // OUTPUT SELECT

  logic [7:0] head_counter;
  logic [1:0] head_lines;

  // The outputs have 309 ps from the clock edge, too little for a buffer tree between a
  // pointer and its multiplexers. Every pair of byte lanes (16 data bits, strobes and check
  // bits 2c and 2c+1) and every 4 bits of the address have their own copy of the read
  // pointer, so each copy drives 20 multiplexers or fewer beside their pins through one
  // buffer, and read_ptr itself selects only the decrement. More copies would deepen the
  // tree that spad_wr_ready needs to reach them all. Each copy toggles on its own with
  // read_ptr and resets with it, and keep on its process stops synthesis from merging the
  // copies into one flop.
  localparam int LANE_COPIES = 32;
  localparam int ADDR_COPIES = 7;
  localparam int COPIES = LANE_COPIES + ADDR_COPIES;

  logic [COPIES-1:0] read_ptr_copy;

  for (genvar c = 0; c < COPIES; c++) begin : read_ptr_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr_copy[c] <= 1'b0;
      end else begin
        read_ptr_copy[c] <= read_ptr_copy[c] ^ accepted;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      spad_wr_data[8*j +: 8] = read_ptr_copy[j / 2] ? entry_data[1][8*j +: 8] : entry_data[0][8*j +: 8];
      spad_wr_strb[j]        = read_ptr_copy[j / 2] ? entry_strb[1][j]        : entry_strb[0][j];
      spad_wr_ecc[j]         = read_ptr_copy[j / 2] ? entry_ecc[1][j]         : entry_ecc[0][j];
    end
    for (int b = 0; b < 26; b++) begin
      spad_wr_addr[b] = read_ptr_copy[LANE_COPIES + b / 4] ? entry_addr[1][b] : entry_addr[0][b];
    end
  end

  assign head_counter = read_ptr ? entry_counter[1] : entry_counter[0];
  assign head_lines   = read_ptr ? entry_lines[1]   : entry_lines[0];

  // DECREMENT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_count  <= '0;
      write_done <= 1'b0;
    end else begin
      dec_valid  <= head_taken && head_lines != 2'd0;
      dec_count  <= head_taken ? head_lines : 2'd0;
      write_done <= head_taken;
    end
  end

  // The counters read dec_counter only with dec_valid, so it loads in every cycle and
  // keeps spad_wr_ready off its enable.
  always_ff @(posedge clk) begin
    dec_counter <= head_counter;
  end

  // ACTIVITY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spad_busy <= 1'b0;
    end else begin
      spad_busy <= spad_wr_valid || dec_valid || write_done || aligner_busy;
    end
  end

endmodule
