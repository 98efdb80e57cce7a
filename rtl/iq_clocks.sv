module iq_clocks (
  input  logic       core_root,
  input  logic       fabric_root,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] phase,
  input  logic       rst,
  input  logic [3:0] slice_busy,
  input  logic       shared_busy,
  input  logic       snapshot_pending,
  input  logic       bist_running,
  output logic [3:0] slice_clk,
  output logic       shared_clk,
  output logic       aon_clk,
  output logic       fabric_gclk
);

  // functional enables
  logic [3:0] slice_open;
  logic       shared_open;

  assign slice_open  = slice_busy | {4{rst}};
  assign shared_open = shared_busy | (|slice_open) | snapshot_pending | bist_running | rst;

  // mode select
  // group order in shift: slices 0 to 3, shared, then always-on with fabric
  logic [5:0] gate_enable;

  always_comb begin
    if (!test_mode) begin
      gate_enable = {1'b1, shared_open, slice_open};
    end else if (scan_en) begin
      gate_enable = phase;
    end else begin
      gate_enable = '1;
    end
  end

  // root gates
  for (genvar k = 0; k < 4; k++) begin : g_slice
    iq_clock_gate u_slice_gate (
      .clk     (core_root),
      .en      (gate_enable[k]),
      .test_en (1'b0),
      .gclk    (slice_clk[k])
    );
  end

  iq_clock_gate u_shared_gate (
    .clk     (core_root),
    .en      (gate_enable[4]),
    .test_en (1'b0),
    .gclk    (shared_clk)
  );

  iq_clock_gate u_aon_gate (
    .clk     (core_root),
    .en      (gate_enable[5]),
    .test_en (1'b0),
    .gclk    (aon_clk)
  );

  iq_clock_gate u_fabric_gate (
    .clk     (fabric_root),
    .en      (gate_enable[5]),
    .test_en (1'b0),
    .gclk    (fabric_gclk)
  );

endmodule
