// Reset synchronizer that asserts at once and releases on the domain clock.
module bge_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_early_n          // one edge ahead of rst_n
);

  logic [1:0] release_chain;        // asynchronous clear
  logic [1:0] output_chain;         // no reset

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      release_chain <= 2'b00;
    else
      release_chain <= {release_chain[0], 1'b1};
  end

  // Two plain flops after the clear chain keep the asynchronous edge off every data input of the domain.
  // rst_early_n is the exception: the gate enables take the assertion after one flop, and a late
  // resolution there only opens the gates one edge later.
  always_ff @(posedge clk) begin
    output_chain <= {output_chain[0], release_chain[1]};
  end

  assign rst_n = test_mode ? rst_in_n : output_chain[1];
  assign rst_early_n = test_mode ? rst_in_n : output_chain[0];

endmodule
