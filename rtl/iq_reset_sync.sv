module iq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;
  logic released;

  // assertion also takes two edges, because these scan flops have no reset pin
  always_ff @(posedge clk) begin
    meta     <= rst_n;
    released <= meta;
  end

  assign rst = ~released;

endmodule
