module iq_history #(
  parameter int DEPTH = 6,
  parameter int LOOKUPS = 12
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [7:0]              bus_valid,
  input  logic [63:0]             bus_tag,
  input  logic [63:0]             bus_vector,
  input  logic [1:0]              miss,

  input  logic [8*LOOKUPS-1:0]    lookup_tag,
  output logic [LOOKUPS-1:0]      lookup_hit,
  output logic [8*LOOKUPS-1:0]    lookup_vector,

  output logic                    live
);

  localparam int RECORDS = 8 * DEPTH;

  // record 8*r+b holds broadcast b of r+1 cycles ago
  logic [RECORDS-1:0]  valid_q;
  logic [7:0]          tag_q [RECORDS];
  logic [7:0]          vector_q [RECORDS];

  logic [RECORDS-1:0]  valid_now;
  logic [7:0]          vector_now [RECORDS];

  for (genvar n = 0; n < RECORDS; n++) begin : g_record
    assign valid_now[n] = valid_q[n] & ~((vector_q[n][3] & miss[0]) | (vector_q[n][7] & miss[1]));
    assign vector_now[n] = {vector_q[n][6:4], 1'b0, vector_q[n][2:0], 1'b0};
  end

  assign live = |valid_q;

  // shift the records, a miss deletes every record that holds its load
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_now[RECORDS-9:0], bus_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      tag_q[b] <= bus_tag[8*b +: 8];
      vector_q[b] <= bus_vector[8*b +: 8];
    end
    for (int n = 8; n < RECORDS; n++) begin
      tag_q[n] <= tag_q[n-8];
      vector_q[n] <= vector_now[n-8];
    end
  end

  // compare each incoming source against the records and the live bus
  for (genvar l = 0; l < LOOKUPS; l++) begin : g_lookup
    logic [RECORDS-1:0] record_match;
    logic [7:0]         bus_match;
    logic [7:0]         found_vector;

    for (genvar n = 0; n < RECORDS; n++) begin : g_record_compare
      assign record_match[n] = valid_now[n] && tag_q[n] == lookup_tag[8*l +: 8];
    end

    for (genvar b = 0; b < 8; b++) begin : g_bus_compare
      assign bus_match[b] = bus_valid[b] && bus_tag[8*b +: 8] == lookup_tag[8*l +: 8];
    end

    always_comb begin
      found_vector = '0;
      for (int n = 0; n < RECORDS; n++) begin
        found_vector = found_vector | ({8{record_match[n]}} & vector_now[n]);
      end
      for (int b = 0; b < 8; b++) begin
        found_vector = found_vector | ({8{bus_match[b]}} & bus_vector[8*b +: 8]);
      end
    end

    assign lookup_vector[8*l +: 8] = found_vector;

    assign lookup_hit[l] = |record_match | |bus_match;
  end

endmodule
