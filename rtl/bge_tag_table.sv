// Tag table of line entries on two register file banks selected by tag bit 7.
module bge_tag_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [7:0]  wr_tag,
  input  logic [63:0] wr_entry,

  input  logic        rd_valid,
  input  logic [7:0]  rd_tag,
  output logic [63:0] rd_entry
);

  // WRITE REGISTER
  // Writes reach the banks one cycle late to keep the issue arbiter off the macro
  // inputs. A tag is read only after its line returns, long after this write.

  logic        write_valid;
  logic [7:0]  write_tag;
  logic [63:0] write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= wr_valid;
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_tag <= wr_tag;
      write_entry <= wr_entry;
    end
  end

  // BANKS

  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic        read_bank0;
  logic        read_bank1;

  bge_ram_1r1w_128x64 u_bank0 (
    .wclk  (clk),
    .wen   (write_valid & ~write_tag[7]),
    .waddr (write_tag[6:0]),
    .wdata (write_entry),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (rd_valid & ~rd_tag[7]),
    .raddr (rd_tag[6:0]),
    .rdata (bank0_data)
  );

  bge_ram_1r1w_128x64 u_bank1 (
    .wclk  (clk),
    .wen   (write_valid & write_tag[7]),
    .waddr (write_tag[6:0]),
    .wdata (write_entry),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .ren   (rd_valid & rd_tag[7]),
    .raddr (rd_tag[6:0]),
    .rdata (bank1_data)
  );

  // READ SELECT
  // The bank is held in two complementary flops, so that the select is a single
  // AND-OR level between the macros and the landing's tag compares.

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank0 <= ~rd_tag[7];
      read_bank1 <= rd_tag[7];
    end
  end

  assign rd_entry = ({64{read_bank0}} & bank0_data) | ({64{read_bank1}} & bank1_data);

endmodule
