module iq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stages;

  // assertion is asynchronous so that a one-cycle pulse resets the domain at
  // the next edge; release takes two edges. these two flops stay off the
  // scan chains, like the clock controllers' own state.
  iq_async_reset_flop #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_stages (
    .clk     (clk),
    .clear_n (rst_n),
    .d       ({stages[0], 1'b1}),
    .q       (stages)
  );

  assign rst = ~stages[1];

endmodule
