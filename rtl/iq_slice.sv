module iq_slice #(
  parameter int ENTRIES = 16,
  parameter int PAIR = 0
) (
  input  logic                         clk,
  input  logic                         rst,

  // allocation
  input  logic                         alloc_valid,
  input  logic [1:0]                   alloc_kind,
  input  logic [7:0]                   alloc_dest,
  input  logic [7:0]                   alloc_ltag,
  input  logic [23:0]                  alloc_src_tag,
  input  logic [2:0]                   alloc_src_ready,
  input  logic [23:0]                  alloc_src_vector,
  output logic [ENTRIES-1:0]           alloc_onehot,
  output logic [4:0]                   alloc_index,
  output logic [ENTRIES-1:0]           occupied,

  // broadcast bus and applied misses
  input  logic [7:0]                   bus_valid,
  input  logic [63:0]                  bus_tag,
  input  logic [63:0]                  bus_vector,
  input  logic [1:0]                   miss,

  // select
  output logic [ENTRIES-1:0]           alu_grant,
  output logic [ENTRIES-1:0]           load_request,
  output logic [ENTRIES*ENTRIES-1:0]   older,
  input  logic [ENTRIES-1:0]           load_grant,

  // granted entry fields, one cycle after select
  input  logic [ENTRIES-1:0]           alu_grant_q,
  output logic [7:0]                   alu_dest,
  output logic [1:0]                   alu_kind,
  output logic [7:0]                   alu_src_a,
  output logic [7:0]                   alu_src_b,
  output logic [7:0]                   alu_src_c,
  output logic [7:0]                   alu_ltag,
  output logic [7:0]                   alu_vector,
  input  logic [ENTRIES-1:0]           load_grant_q,
  output logic [7:0]                   load_tag,
  output logic                         load_half,
  output logic [7:0]                   load_src_a,
  output logic [7:0]                   load_src_b,
  output logic [7:0]                   load_vector
);

  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_LOAD_OP = 2'd3;

  // sources: 0 A, 1 B, 2 C, 3 load tag
  // vector bit 4j+a marks the load of return channel j broadcast a+1 cycles ago, and bit 4j+3 is settled this cycle
  logic [1:0]          kind_q [ENTRIES];
  logic [7:0]          dest_q [ENTRIES];
  logic [7:0]          tag_q [ENTRIES][4];
  logic [3:0]          ready_q [ENTRIES];
  logic [7:0]          vector_q [ENTRIES][4];
  logic [ENTRIES-1:0]  load_issued_q;
  logic [ENTRIES-1:0]  op_issued_q;
  logic [ENTRIES-1:0]  occupied_q;
  logic [ENTRIES-1:0]  older_q [ENTRIES];

  logic [3:0]          ready_now [ENTRIES];
  logic [7:0]          vector_now [ENTRIES][4];
  logic [ENTRIES-1:0]  alu_request;
  logic [ENTRIES-1:0]  free_now;

  assign occupied = occupied_q;

  // allocation picks the lowest free entry
  logic [ENTRIES-1:0] vacant;

  assign vacant = ~occupied_q;
  assign alloc_onehot = alloc_valid ? (vacant & (~vacant + 1'b1)) : '0;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_onehot[i]) begin
        alloc_index = alloc_index | 5'(i);
      end
    end
  end

  // wakeup, readiness and requests
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [3:0] held;
    logic [3:0] woken;
    logic [3:0] killed;
    logic       has_load;
    logic       has_op;
    logic       two_part;
    logic [7:0] load_vector_now;
    logic [7:0] op_vector_now;
    logic       load_kill;
    logic       op_kill;

    for (genvar s = 0; s < 4; s++) begin : g_source
      logic [7:0] match;
      logic [7:0] wake_vector;

      for (genvar b = 0; b < 8; b++) begin : g_bus
        if (s < 3 || b == 4 + PAIR || b >= 6) begin : g_compare
          assign match[b] = bus_valid[b] && tag_q[i][s] == bus_tag[8*b +: 8];
        end else begin : g_none
          assign match[b] = 1'b0;
        end
      end

      always_comb begin
        wake_vector = '0;
        for (int b = 0; b < 8; b++) begin
          wake_vector = wake_vector | ({8{match[b]}} & bus_vector[8*b +: 8]);
        end
      end

      assign killed[s] = ready_q[i][s] & ((vector_q[i][s][3] & miss[0]) | (vector_q[i][s][7] & miss[1]));
      assign held[s] = ready_q[i][s] & ~killed[s];
      assign woken[s] = |match;
      assign ready_now[i][s] = held[s] | woken[s];
      assign vector_now[i][s] = held[s] ? {vector_q[i][s][6:4], 1'b0, vector_q[i][s][2:0], 1'b0} : wake_vector;
    end

    assign has_load = kind_q[i] == KIND_LOAD || kind_q[i] == KIND_LOAD_OP;
    assign has_op = kind_q[i] != KIND_LOAD;
    assign two_part = kind_q[i] == KIND_LOAD_OP;

    assign load_request[i] = occupied_q[i] & has_load & ~load_issued_q[i] & ready_now[i][0] & ready_now[i][1];
    assign alu_request[i] = occupied_q[i] & has_op & ~op_issued_q[i] & ready_now[i][2] & ready_now[i][3]
                          & (two_part ? load_issued_q[i] : ready_now[i][0] & ready_now[i][1]);

    // a miss on an issued half returns it to waiting
    assign load_vector_now = vector_now[i][0] | vector_now[i][1];
    assign op_vector_now = load_vector_now | vector_now[i][2] | vector_now[i][3];
    assign load_kill = load_issued_q[i] & (killed[0] | killed[1]);
    assign op_kill = op_issued_q[i] & (|killed);

    assign free_now[i] = has_op ? (op_issued_q[i] & ~op_kill & ~|op_vector_now)
                                : (load_issued_q[i] & ~load_kill & ~|load_vector_now);

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied_q[i] <= 1'b0;
        load_issued_q[i] <= 1'b0;
        op_issued_q[i] <= 1'b0;
      end else if (alloc_onehot[i]) begin
        occupied_q[i] <= 1'b1;
        load_issued_q[i] <= 1'b0;
        op_issued_q[i] <= 1'b0;
      end else begin
        occupied_q[i] <= occupied_q[i] & ~free_now[i];
        load_issued_q[i] <= (load_issued_q[i] & ~load_kill) | load_grant[i];
        op_issued_q[i] <= (op_issued_q[i] & ~op_kill) | alu_grant[i];
      end
    end

    // unused sources are written ready, and a load tag waits for its load half
    always_ff @(posedge clk) begin
      if (alloc_onehot[i]) begin
        kind_q[i] <= alloc_kind;
        dest_q[i] <= alloc_dest;
        tag_q[i][0] <= alloc_src_tag[7:0];
        tag_q[i][1] <= alloc_src_tag[15:8];
        tag_q[i][2] <= alloc_src_tag[23:16];
        tag_q[i][3] <= alloc_ltag;
        ready_q[i] <= {alloc_kind != KIND_LOAD_OP, alloc_src_ready};
        vector_q[i][0] <= alloc_src_vector[7:0];
        vector_q[i][1] <= alloc_src_vector[15:8];
        vector_q[i][2] <= alloc_src_vector[23:16];
        vector_q[i][3] <= '0;
      end else begin
        ready_q[i] <= ready_now[i];
        for (int s = 0; s < 4; s++) begin
          vector_q[i][s] <= vector_now[i][s];
        end
      end
    end
  end

  // age matrix, row i holds the entries older than i
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i == j) begin : g_diagonal
        assign older_q[i][j] = 1'b0;
      end else begin : g_cell
        always_ff @(posedge clk) begin
          if (alloc_onehot[i]) begin
            older_q[i][j] <= occupied_q[j];
          end else if (alloc_onehot[j]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
    assign older[ENTRIES*i +: ENTRIES] = older_q[i];
    assign alu_grant[i] = alu_request[i] & ~|(alu_request & older_q[i]);
  end

  // fields of the granted entries
  always_comb begin
    alu_dest = '0;
    alu_kind = '0;
    alu_src_a = '0;
    alu_src_b = '0;
    alu_src_c = '0;
    alu_ltag = '0;
    alu_vector = '0;
    load_tag = '0;
    load_half = 1'b0;
    load_src_a = '0;
    load_src_b = '0;
    load_vector = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      alu_dest = alu_dest | ({8{alu_grant_q[i]}} & dest_q[i]);
      alu_kind = alu_kind | ({2{alu_grant_q[i]}} & (kind_q[i] == KIND_LOAD_OP ? 2'd2 : kind_q[i]));
      alu_src_a = alu_src_a | ({8{alu_grant_q[i]}} & tag_q[i][0]);
      alu_src_b = alu_src_b | ({8{alu_grant_q[i]}} & tag_q[i][1]);
      alu_src_c = alu_src_c | ({8{alu_grant_q[i]}} & tag_q[i][2]);
      alu_ltag = alu_ltag | ({8{alu_grant_q[i]}} & tag_q[i][3]);
      alu_vector = alu_vector | ({8{alu_grant_q[i]}} & (vector_q[i][0] | vector_q[i][1] | vector_q[i][2] | vector_q[i][3]));
      load_tag = load_tag | ({8{load_grant_q[i]}} & (kind_q[i] == KIND_LOAD_OP ? tag_q[i][3] : dest_q[i]));
      load_half = load_half | (load_grant_q[i] & kind_q[i] == KIND_LOAD_OP);
      load_src_a = load_src_a | ({8{load_grant_q[i]}} & tag_q[i][0]);
      load_src_b = load_src_b | ({8{load_grant_q[i]}} & tag_q[i][1]);
      load_vector = load_vector | ({8{load_grant_q[i]}} & (vector_q[i][0] | vector_q[i][1]));
    end
  end

endmodule
