module iq_config_sync (
  input  logic       clk,
  input  logic       rst,
  input  logic       fusion_en,
  input  logic [3:0] slice_en,
  output logic       disp_fusion_en,
  output logic [3:0] disp_slice_en,
  output logic       cfg_ready
);

  // enable synchronizers
  logic       fusion_sync;
  logic [3:0] slice_sync;

  iq_sync #(
    .RESET_VALUE (1'b1)
  ) u_fusion_sync (
    .clk (clk),
    .rst (rst),
    .d   (fusion_en),
    .q   (fusion_sync)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    iq_sync #(
      .RESET_VALUE (1'b1)
    ) u_slice_sync (
      .clk (clk),
      .rst (rst),
      .d   (slice_en[k]),
      .q   (slice_sync[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_fusion_en <= 1'b1;
      disp_slice_en  <= 4'hF;
    end else begin
      disp_fusion_en <= fusion_sync;
      disp_slice_en  <= slice_sync;
    end
  end

  // settle delay
  // eight cycles cover the synchronizers and hold the core status low for more
  // than two fabric periods, which the fabric needs to see every core reset
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settle_count[3]) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign cfg_ready = settle_count[3];

endmodule
