module iq_load_select #(
  parameter int ENTRIES = 16
) (
  input  logic                         clk,

  // cross order, written when either slice allocates
  input  logic [ENTRIES-1:0]           alloc_first,
  input  logic [ENTRIES-1:0]           alloc_second,
  input  logic [ENTRIES-1:0]           occupied_second,

  input  logic [ENTRIES-1:0]           request_first,
  input  logic [ENTRIES-1:0]           request_second,
  input  logic [ENTRIES*ENTRIES-1:0]   older_first,
  input  logic [ENTRIES*ENTRIES-1:0]   older_second,
  output logic [ENTRIES-1:0]           grant_first,
  output logic [ENTRIES-1:0]           grant_second
);

  // cross_q[i][j] is set when entry j of the second slice is older than entry i of the first
  logic [ENTRIES-1:0] cross_q [ENTRIES];
  logic [ENTRIES-1:0] cross_column [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      // lane order makes the first slice older on a shared allocation cycle
      always_ff @(posedge clk) begin
        if (alloc_first[i]) begin
          cross_q[i][j] <= occupied_second[j];
        end else if (alloc_second[j]) begin
          cross_q[i][j] <= 1'b0;
        end
      end
      assign cross_column[j][i] = ~cross_q[i][j];
    end
  end

  // one flat blocking term per entry over both slices
  for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
    assign grant_first[i] = request_first[i]
                          & ~|{request_first & older_first[ENTRIES*i +: ENTRIES], request_second & cross_q[i]};
    assign grant_second[i] = request_second[i]
                           & ~|{request_second & older_second[ENTRIES*i +: ENTRIES], request_first & cross_column[i]};
  end

endmodule
