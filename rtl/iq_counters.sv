module iq_counters (
  input  logic         aon_clk,
  input  logic         shared_clk,
  input  logic         rst,
  input  logic [3:0]   alu_valid,
  input  logic [1:0]   load_valid,
  input  logic [1:0]   miss_applied,
  input  logic         snapshot_request,
  output logic         snapshot_ack,
  output logic         snapshot_pending,
  output logic [223:0] snapshot_held
);

  // handshake, always-on side
  logic request;
  logic request_seen_low;

  // not reset, so that its reset value is never taken for a request seen low
  iq_sync u_request_sync (
    .clk (aon_clk),
    .rst (1'b0),
    .d   (snapshot_request),
    .q   (request)
  );

  // a request still high from before a core reset is not answered
  assign snapshot_pending = request & ~snapshot_ack & request_seen_low & ~rst;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      request_seen_low <= 1'b0;
      snapshot_ack     <= 1'b0;
    end else begin
      if (!request) begin
        request_seen_low <= 1'b1;
      end
      if (snapshot_pending) begin
        snapshot_ack <= 1'b1;
      end else if (!request) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  // issue and replay counters
  logic [6:0][31:0] count;

  always_ff @(posedge shared_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= count[k] + 32'(alu_valid[k]);
      end
      for (int j = 0; j < 2; j++) begin
        count[4 + j] <= count[4 + j] + 32'(load_valid[j]);
      end
      count[6] <= count[6] + 32'(miss_applied[0]) + 32'(miss_applied[1]);
    end
  end

  // snapshot copy
  // the shared gate opens for the copy because pending is one of its enables.
  // the held registers have no reset, because a core reset racing the
  // acknowledge must not change values that the fabric is copying
  always_ff @(posedge shared_clk) begin
    if (snapshot_pending) begin
      snapshot_held <= count;
    end
  end

endmodule
