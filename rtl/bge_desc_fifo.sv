// Descriptor FIFO from tile_clk to core_clk, read once for the count and once for the split.
module bge_desc_fifo (
  // TILE SIDE
  input  logic         tile_clk,
  input  logic         tile_rst_n,
  input  logic         tile_desc_valid,
  output logic         tile_desc_ready,
  input  logic [127:0] tile_desc_data,

  // CORE SIDE
  input  logic         core_clk_free,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_accept,
  output logic         not_empty,

  output logic         cnt_valid,
  input  logic         cnt_ready,
  output logic [7:0]   cnt_counter,
  output logic [17:0]  cnt_lines,
  output logic         cnt_zero_len,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [6:0]   free_gray;          // core_clk, crosses to tile_clk
  logic [5:0]   write_gray;         // tile_clk, crosses to core_clk_free below write_ptr[6]

  // A binary pointer and its Gray code have the same top bit, so each pointer keeps
  // that bit in one flop only.

  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  // TILE SIDE

  logic [6:0]   write_ptr;
  logic [6:0]   write_ptr_next;
  logic [6:0]   free_gray_tile;
  logic [6:0]   full_gray;
  logic         accept_tile;
  logic         ready_q;
  logic         write_fire;
  logic         full_if_write;
  logic         full_if_hold;

  bge_sync #(.WIDTH(7)) u_sync_free (
    .clk (tile_clk),
    .d   (free_gray),
    .q   (free_gray_tile)
  );

  bge_sync u_sync_accept (
    .clk (tile_clk),
    .d   (core_accept),
    .q   (accept_tile)
  );

  assign tile_desc_ready = ready_q & tile_rst_n;
  assign write_fire = tile_desc_valid & tile_desc_ready;

  // Full test for both outcomes
  // Both are ready before tile_desc_valid arrives, which then only selects one for ready_q.
  assign write_ptr_next = write_ptr + 7'd1;
  assign full_gray = free_gray_tile ^ 7'b1100000;
  assign full_if_write = to_gray(write_ptr_next) == full_gray;
  assign full_if_hold = {write_ptr[6], write_gray} == full_gray;

  always_ff @(posedge tile_clk) begin
    if (!tile_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      ready_q <= 1'b0;
    end else begin
      if (write_fire) begin
        write_ptr <= write_ptr_next;
        write_gray <= 6'(to_gray(write_ptr_next));
      end

      ready_q <= accept_tile & ~(write_fire ? full_if_write : full_if_hold);
    end
  end

  // STORAGE

  bge_ram_1r1w_64x64 u_ram_lo (
    .wclk  (tile_clk),
    .wen   (write_fire),
    .waddr (write_ptr[5:0]),
    .wdata (tile_desc_data[63:0]),
    .wmask ({64{1'b1}}),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_low)
  );

  bge_ram_1r1w_64x64 u_ram_hi (
    .wclk  (tile_clk),
    .wen   (write_fire),
    .waddr (write_ptr[5:0]),
    .wdata (tile_desc_data[127:64]),
    .wmask ({64{1'b1}}),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_high)
  );

  // WRITE POINTER ON THE FREE-RUNNING CLOCK

  logic [6:0]   write_gray_core;
  logic [6:0]   write_ptr_core;

  bge_sync #(.WIDTH(7)) u_sync_write (
    .clk (core_clk_free),
    .d   ({write_ptr[6], write_gray}),
    .q   (write_gray_core)
  );

  // not_empty must work while the req gate is off, so it lives on core_clk_free.
  always_ff @(posedge core_clk_free) begin
    if (!core_rst_n) begin
      write_ptr_core <= '0;
      not_empty <= 1'b0;
    end else begin
      write_ptr_core <= from_gray(write_gray_core);
      not_empty <= write_gray_core != free_gray;
    end
  end

  // CORE READ POINTERS

  logic [6:0]   count_ptr;          // next entry to read for its count
  logic [6:0]   counted_ptr;        // entries whose count was taken
  logic [6:0]   split_ptr;          // next entry to read for the splitter
  logic [5:0]   free_ptr;           // entries taken by the splitter, below free_gray[6]
  logic [6:0]   free_ptr_next;
  logic [1:0]   count_inflight;
  logic [1:0]   split_inflight;
  logic         count_wanted;
  logic         split_wanted;
  logic         read_count;
  logic         read_split;
  logic         last_read_count;
  logic         data_count;         // macro output holds a count read
  logic         data_split;         // macro output holds a split read
  logic         count_accept;
  logic         desc_accept;

  // Read port arbitration
  // Each path keeps at most two entries between its read and its output, so its
  // pipeline can never overflow and neither ready reaches the read request.
  assign count_wanted = (count_ptr != write_ptr_core) & (count_inflight != 2'd2);
  assign split_wanted = (split_ptr != counted_ptr) & (split_inflight != 2'd2);
  assign read_count = count_wanted & ~(split_wanted & last_read_count);
  assign read_split = split_wanted & ~read_count;
  assign read_enable = read_count | read_split;
  assign read_address = read_count ? count_ptr[5:0] : split_ptr[5:0];

  assign count_accept = cnt_valid & cnt_ready;
  assign desc_accept = desc_valid & desc_ready;
  assign free_ptr_next = {free_gray[6], free_ptr} + {6'd0, desc_accept};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_ptr <= '0;
      counted_ptr <= '0;
      split_ptr <= '0;
      free_ptr <= '0;
      free_gray <= '0;
      count_inflight <= '0;
      split_inflight <= '0;
      last_read_count <= 1'b0;
      data_count <= 1'b0;
      data_split <= 1'b0;
    end else begin
      count_ptr <= count_ptr + {6'd0, read_count};
      counted_ptr <= counted_ptr + {6'd0, count_accept};
      split_ptr <= split_ptr + {6'd0, read_split};
      free_ptr <= 6'(free_ptr_next);
      free_gray <= to_gray(free_ptr_next);
      count_inflight <= count_inflight + {1'b0, read_count} - {1'b0, count_accept};
      split_inflight <= split_inflight + {1'b0, read_split} - {1'b0, desc_accept};
      data_count <= read_count;
      data_split <= read_split;

      if (read_enable)
        last_read_count <= read_count;
    end
  end

  // COUNT PATH

  logic         stage_valid;
  logic [7:0]   stage_counter;
  logic [23:0]  stage_length;
  logic [6:0]   stage_offset;
  logic         stage_move;
  logic         cnt_valid_q;
  logic [17:0]  stage_lines;

  assign stage_move = stage_valid & (~cnt_valid_q | cnt_ready);

  // Lines covered
  assign stage_lines = 18'(({18'd0, stage_offset} + {1'b0, stage_length} + 25'd127) >> 7);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      cnt_valid_q <= 1'b0;
    end else begin
      stage_valid <= data_count | (stage_valid & ~stage_move);

      if (stage_move)
        cnt_valid_q <= 1'b1;
      else if (count_accept)
        cnt_valid_q <= 1'b0;
    end
  end

  // Capture the macro output unchanged so no logic follows the macro's clock-to-output.
  always_ff @(posedge core_clk) begin
    if (data_count) begin
      stage_counter <= read_high[63:56];
      stage_length <= read_high[55:32];
      stage_offset <= read_low[6:0];
    end

    if (stage_move) begin
      cnt_counter <= stage_counter;
      cnt_zero_len <= stage_length == 24'd0;
      cnt_lines <= (stage_length == 24'd0) ? 18'd0 : stage_lines;
    end
  end

  assign cnt_valid = cnt_valid_q & core_rst_n;

  // SPLIT PATH

  logic         desc_valid_q;
  logic [127:0] desc_data_q;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         output_free;

  assign output_free = ~desc_valid_q | desc_ready;

  // With two entries in flight at most, a read never returns while hold is full.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_valid_q <= 1'b0;
      hold_valid <= 1'b0;
    end else if (output_free) begin
      desc_valid_q <= hold_valid | data_split;
      hold_valid <= 1'b0;
    end else if (data_split) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free & hold_valid)
      desc_data_q <= hold_data;
    else if (output_free & data_split)
      desc_data_q <= {read_high, read_low};

    if (data_split & ~output_free)
      hold_data <= {read_high, read_low};
  end

  assign desc_valid = desc_valid_q & core_rst_n;
  assign desc_data = desc_data_q;

endmodule
