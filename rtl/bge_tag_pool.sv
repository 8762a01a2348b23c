// Pool of the 256 request tags with two free tags claimed ahead of use.
module bge_tag_pool (
  input  logic       clk,
  input  logic       rst_n,

  output logic       alloc_valid,
  output logic [7:0] alloc_tag,
  input  logic       alloc_take,

  input  logic       free_valid,
  input  logic [7:0] free_tag,

  input  logic       issue_valid,
  input  logic [7:0] issue_tag,

  input  logic [7:0] query_tag,
  input  logic       query_valid,
  output logic       query_outstanding,
  output logic       outstanding
);

  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    casez (bits)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] low [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4 * q +: 4];
      low[q] = first_of_4(bits[4 * q +: 4]);
    end
    quad = first_of_4(quad_any);
    return {quad, low[quad]};
  endfunction

  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    logic upper;
    upper = ~(|bits[3:0]);
    return upper ? {1'b1, first_of_4(bits[7:4])} : {1'b0, first_of_4(bits[3:0])};
  endfunction

  function automatic logic [6:0] first_of_128(input logic [127:0] bits);
    logic [7:0] group_any;
    logic [3:0] low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[16 * g +: 16];
      low[g] = first_of_16(bits[16 * g +: 16]);
    end
    group = first_of_8(group_any);
    return {group, low[group]};
  endfunction

  function automatic logic [255:0] decode(input logic [7:0] index);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] result;
    for (int i = 0; i < 16; i++) begin
      high[i] = index[7:4] == 4'(i);
      low[i] = index[3:0] == 4'(i);
    end
    for (int i = 0; i < 256; i++)
      result[i] = high[i / 16] & low[i % 16];
    return result;
  endfunction

  logic [255:0] free_map;            // neither outstanding nor claimed
  logic [255:0] outstanding_map;     // taken and not yet freed
  logic [255:0] requested_map;       // header sent and not yet freed

  // CANDIDATES
  // Each half of the map registers its lowest free tag every cycle, so the search
  // has a cycle to itself.

  logic [1:0] candidate_valid;
  logic [6:0] candidate_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid[0] <= |free_map[127:0];
      candidate_valid[1] <= |free_map[255:128];
    end
  end

  always_ff @(posedge clk) begin
    candidate_index[0] <= first_of_128(free_map[127:0]);
    candidate_index[1] <= first_of_128(free_map[255:128]);
  end

  // CLAIM
  // A half that claimed in the last cycle still shows that tag as its candidate,
  // so the claims alternate between the halves.

  logic       claimed_last;          // a claim was made in the last cycle
  logic       claimed_half;          // half of the latest claim
  logic [1:0] fresh;
  logic [1:0] ready_half;
  logic       claim;
  logic       claim_half;
  logic [7:0] claim_tag;
  logic       second_valid;
  logic [7:0] second_tag;
  logic       take;

  assign fresh = claimed_last ? {~claimed_half, claimed_half} : 2'b11;
  assign ready_half = candidate_valid & fresh;
  assign claim = (|ready_half) & ~second_valid;
  assign claim_half = (&ready_half) ? ~claimed_half : ready_half[1];
  assign claim_tag = {claim_half, candidate_index[claim_half]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_last <= 1'b0;
      claimed_half <= 1'b0;
    end else begin
      claimed_last <= claim;

      if (claim)
        claimed_half <= claim_half;
    end
  end

  // CLAIM QUEUE
  // Two entries let one claim a cycle keep up with one take a cycle, while claim
  // depends on flops only.

  assign take = alloc_take & alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (take) begin
        alloc_valid <= second_valid | claim;
        second_valid <= 1'b0;
      end else if (claim) begin
        alloc_valid <= 1'b1;
        second_valid <= alloc_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & second_valid)
      alloc_tag <= second_tag;
    else if ((take | ~alloc_valid) & claim)
      alloc_tag <= claim_tag;

    if (claim & alloc_valid & ~take)
      second_tag <= claim_tag;
  end

  // FREE
  // The outstanding bit clears at once. The tag returns to the free map a cycle
  // later, and only if it was outstanding, so a repeated free cannot put a queued
  // tag back in the map.

  logic         free_ok;
  logic [7:0]   free_tag_q;
  logic [255:0] claim_bits;
  logic [255:0] take_bits;
  logic [255:0] clear_bits;
  logic [255:0] return_bits;
  logic [255:0] issued_bits;
  logic [255:0] arrive_bits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_ok <= 1'b0;
    else
      free_ok <= free_valid & outstanding_map[free_tag];
  end

  always_ff @(posedge clk) begin
    if (free_valid)
      free_tag_q <= free_tag;
  end

  // ISSUE
  // A header's handshake reaches the requested map one cycle late, so that
  // flit_req_ready drives one flop and not the 256 map bits. The query below also
  // reads the held handshake, so a beat 0 sampled at the edge of its header's
  // handshake is still taken as that line.

  logic       issued;                // handshake at the last edge, not yet in the map
  logic [7:0] issued_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= issue_valid;
  end

  always_ff @(posedge clk) begin
    issued_tag <= issue_tag;
  end

  // MAPS

  assign claim_bits = decode(claim_tag) & {256{claim}};
  assign take_bits = decode(alloc_tag) & {256{take}};
  assign clear_bits = decode(free_tag) & {256{free_valid}};
  assign return_bits = decode(free_tag_q) & {256{free_ok}};
  assign issued_bits = decode(issued_tag) & {256{issued}};
  assign arrive_bits = decode(query_tag) & {256{query_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      outstanding_map <= '0;
      requested_map <= '0;
      outstanding <= 1'b0;
    end else begin
      free_map <= (free_map & ~claim_bits) | return_bits;
      outstanding_map <= (outstanding_map & ~clear_bits) | take_bits;
      requested_map <= (requested_map | issued_bits) & ~clear_bits & ~arrive_bits;
      outstanding <= (|outstanding_map) | take;
    end
  end

  // QUERY
  // Only a tag whose header went out on flit_req and whose line has not begun to
  // arrive takes a response. A late response from before a core reset on a tag
  // that a context already holds, or a second line on a tag that has landed but
  // not been read out, is a stray.

  assign query_outstanding = requested_map[query_tag] | (issued & issued_tag == query_tag);

endmodule
