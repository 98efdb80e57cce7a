module iq_wakeup (
  input  logic         shared_clk,
  input  logic         aon_clk,
  input  logic         rst,

  input  logic [3:0]   lret_kind,
  input  logic [15:0]  lret_tag,

  input  logic [3:0]   alu_valid,
  input  logic [31:0]  alu_dest,
  input  logic [31:0]  alu_vector,

  input  logic [1:0]   load_issue_valid,
  input  logic [15:0]  load_issue_tag,
  input  logic [7:0]   load_issue_vector,

  output logic [7:0]   bus_valid,
  output logic [63:0]  bus_tag,
  output logic [63:0]  bus_vector,
  output logic [1:0]   miss,

  output logic         returns_live,
  output logic         delay_live
);

  localparam logic [1:0] RETURN_MISS = 2'd2;
  localparam logic [1:0] RETURN_REFILL = 2'd3;

  // load-pipe return capture, decoded so that a miss drives the entries straight from a register
  logic [1:0]  return_miss_q;
  logic [1:0]  return_refill_q;
  logic [15:0] return_tag_q;

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      return_miss_q <= '0;
      return_refill_q <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        return_miss_q[j] <= lret_kind[2*j +: 2] == RETURN_MISS;
        return_refill_q[j] <= lret_kind[2*j +: 2] == RETURN_REFILL;
      end
    end
  end

  always_ff @(posedge aon_clk) begin
    return_tag_q <= lret_tag;
  end

  // a hit needs no action, because every vector drops its oldest age each cycle
  assign returns_live = |{return_miss_q, return_refill_q};
  assign miss = return_miss_q;

  // bus vector bit 4j+a marks the load of return channel j broadcast a cycles ago
  // ALU results one cycle after select
  for (genvar k = 0; k < 4; k++) begin : g_alu
    logic [7:0] vector;

    assign vector = alu_vector[8*k +: 8];
    assign bus_valid[k] = alu_valid[k] & ~((vector[3] & miss[0]) | (vector[7] & miss[1]));
    assign bus_tag[8*k +: 8] = alu_dest[8*k +: 8];
    assign bus_vector[8*k +: 8] = {vector[6:4], 1'b0, vector[2:0], 1'b0};
  end

  // speculative load wakeup, one cycle after the load port
  logic [1:0]  delay_valid_q;
  logic [15:0] delay_tag_q;
  logic [3:0]  delay_pending_q;

  for (genvar j = 0; j < 2; j++) begin : g_delay
    logic [3:0] issue_vector;
    logic       issue_kill;
    logic       delay_kill;

    assign issue_vector = load_issue_vector[4*j +: 4];
    assign issue_kill = (issue_vector[1] & miss[0]) | (issue_vector[3] & miss[1]);

    always_ff @(posedge shared_clk) begin
      if (rst) begin
        delay_valid_q[j] <= 1'b0;
      end else begin
        delay_valid_q[j] <= load_issue_valid[j] & ~issue_kill;
      end
    end

    always_ff @(posedge shared_clk) begin
      delay_tag_q[8*j +: 8] <= load_issue_tag[8*j +: 8];
      // the port's age-3 bits are settled in the broadcast cycle
      delay_pending_q[2*j +: 2] <= {issue_vector[2], issue_vector[0]};
    end

    assign delay_kill = |(delay_pending_q[2*j +: 2] & miss);

    assign bus_valid[4+j] = delay_valid_q[j] & ~delay_kill;
    assign bus_tag[8*(4+j) +: 8] = delay_tag_q[8*j +: 8];
    assign bus_vector[8*(4+j) +: 8] = j == 0 ? 8'h01 : 8'h10;
  end

  assign delay_live = |delay_valid_q;

  // refills wake without speculation
  for (genvar j = 0; j < 2; j++) begin : g_refill
    assign bus_valid[6+j] = return_refill_q[j];
    assign bus_tag[8*(6+j) +: 8] = return_tag_q[8*j +: 8];
    assign bus_vector[8*(6+j) +: 8] = 8'h00;
  end

endmodule
