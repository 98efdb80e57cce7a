module iq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // reset never reaches the domain, so its registers start unknown and stay so
  assign rst = 1'b0;

endmodule
