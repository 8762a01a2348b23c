// Two-entry header queue on the flit layer request port.
module bge_req_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [7:0]  req_tag,
  input  logic [56:0] req_addr,

  output logic        flit_req_valid,
  input  logic        flit_req_ready,
  output logic [7:0]  flit_req_tag,
  output logic [56:0] flit_req_addr
);

  localparam int HEADER_BITS = 65;
  localparam int GROUP_BITS = 9;
  localparam int COPIES = (HEADER_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // OCCUPANCY

  logic head_valid;                 // at least one header held
  logic full;                       // both entries hold a header
  logic write_ptr;
  logic push;
  logic pop;

  // flit_req_ready reaches only the occupancy flops and the read pointer copies. It
  // must not steer an entry load, because the 420 ps input delay leaves no time for a
  // buffer tree over the 130 entry flops.
  assign req_ready = ~full;
  assign push = req_valid & ~full;
  assign pop = head_valid & flit_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      full <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      head_valid <= full | push | (head_valid & ~pop);
      full <= ~pop & (full | (head_valid & push));
      write_ptr <= write_ptr ^ push;
    end
  end

  // flit_req_valid comes straight from its flop and not through the reset tree. It falls
  // one edge after the synchronized reset, within the three edges the port allows.
  assign flit_req_valid = head_valid;

  // ENTRIES

  logic [7:0]  entry_tag  [2];
  logic [56:0] entry_addr [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && write_ptr == 1'(e)) begin
        entry_tag[e] <= req_tag;
        entry_addr[e] <= req_addr;
      end
    end
  end

  // OUTPUT SELECT

  // One read pointer would steer all 65 header selects through a buffer tree, and the
  // port leaves 409 ps after the clock. Every group of 9 header bits takes its own copy
  // of the pointer. Keep on each copy's process stops synthesis from merging them.
  logic [COPIES-1:0]      read_ptr_copy;
  logic [HEADER_BITS-1:0] header [2];
  logic [HEADER_BITS-1:0] header_out;

  for (genvar g = 0; g < COPIES; g++) begin : read_ptr_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr_copy[g] <= 1'b0;
      end else begin
        read_ptr_copy[g] <= read_ptr_copy[g] ^ pop;
      end
    end
  end

  assign header[0] = {entry_addr[0], entry_tag[0]};
  assign header[1] = {entry_addr[1], entry_tag[1]};

  always_comb begin
    for (int b = 0; b < HEADER_BITS; b++) begin
      header_out[b] = read_ptr_copy[b / GROUP_BITS] ? header[1][b] : header[0][b];
    end
  end

  assign flit_req_tag = header_out[7:0];
  assign flit_req_addr = header_out[64:8];

endmodule
