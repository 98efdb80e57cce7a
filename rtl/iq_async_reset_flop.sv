module iq_async_reset_flop #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] q_n;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d[i]),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (q_n[i])
      );
    end else begin : g_clear
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (d[i]),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (q_n[i])
      );
    end
  end

  assign q = ~q_n;

endmodule
