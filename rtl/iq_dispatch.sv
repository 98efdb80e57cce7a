module iq_dispatch #(
  parameter int ENTRIES = 16
) (
  input  logic [3:0]                lane_clk,
  input  logic                      shared_clk,
  input  logic                      aon_clk,
  input  logic                      rst,
  input  logic                      cfg_ready,
  input  logic                      bist_hold,

  input  logic [3:0]                disp_valid,
  output logic                      disp_ready,
  input  logic [7:0]                disp_kind,
  input  logic [31:0]               disp_src_a,
  input  logic [31:0]               disp_src_b,
  input  logic [31:0]               disp_src_c,
  input  logic [11:0]               disp_src_ready,
  input  logic [31:0]               disp_dest,
  input  logic [31:0]               disp_ltag,
  input  logic [183:0]              disp_payload,

  input  logic [4*ENTRIES-1:0]      occupied,

  input  logic [7:0]                bus_valid,
  input  logic [63:0]               bus_tag,
  input  logic [63:0]               bus_vector,
  input  logic [1:0]                miss,

  output logic [3:0]                alloc_valid,
  output logic [7:0]                alloc_kind,
  output logic [31:0]               alloc_dest,
  output logic [31:0]               alloc_ltag,
  output logic [95:0]               alloc_src_tag,
  output logic [11:0]               alloc_src_ready,
  output logic [95:0]               alloc_src_vector,
  output logic [183:0]              alloc_payload,

  output logic [3:0]                accept,
  output logic                      history_live
);

  logic [3:0]   captured_q;
  logic [7:0]   kind;
  logic [95:0]  src_tag;
  logic [11:0]  src_ready;
  logic [31:0]  dest;
  logic [31:0]  ltag;
  logic [183:0] payload;

  assign accept = disp_valid & {4{disp_ready}};

  // valid capture
  always_ff @(posedge aon_clk) begin
    if (rst) begin
      captured_q <= '0;
    end else begin
      captured_q <= accept;
    end
  end

  // lane input registers
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0]  lane_kind_q;
    logic [23:0] lane_src_tag_q;
    logic [2:0]  lane_src_ready_q;
    logic [7:0]  lane_dest_q;
    logic [7:0]  lane_ltag_q;
    logic [45:0] lane_payload_q;

    always_ff @(posedge lane_clk[k]) begin
      if (accept[k]) begin
        lane_kind_q <= disp_kind[2*k +: 2];
        lane_src_tag_q <= {disp_src_c[8*k +: 8], disp_src_b[8*k +: 8], disp_src_a[8*k +: 8]};
        lane_src_ready_q <= disp_src_ready[3*k +: 3];
        lane_dest_q <= disp_dest[8*k +: 8];
        lane_ltag_q <= disp_ltag[8*k +: 8];
        lane_payload_q <= disp_payload[46*k +: 46];
      end
    end

    assign kind[2*k +: 2] = lane_kind_q;
    assign src_tag[24*k +: 24] = lane_src_tag_q;
    assign src_ready[3*k +: 3] = lane_src_ready_q;
    assign dest[8*k +: 8] = lane_dest_q;
    assign ltag[8*k +: 8] = lane_ltag_q;
    assign payload[46*k +: 46] = lane_payload_q;
  end

  // broadcast history and the sources it wakes
  logic [11:0] history_hit;
  logic [95:0] history_vector;

  iq_history u_history (
    .clk           (shared_clk),
    .rst           (rst),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .miss          (miss),
    .lookup_tag    (src_tag),
    .lookup_hit    (history_hit),
    .lookup_vector (history_vector),
    .live          (history_live)
  );

  for (genvar k = 0; k < 4; k++) begin : g_source_lane
    for (genvar s = 0; s < 3; s++) begin : g_source
      localparam int N = 3 * k + s;
      logic settled;

      // source C is read only by compare-and-branch and load-op
      if (s == 2) begin : g_source_c
        assign settled = ~kind[2*k] | src_ready[N];
      end else begin : g_source_ab
        assign settled = src_ready[N];
      end

      assign alloc_src_ready[N] = settled | history_hit[N];
      assign alloc_src_vector[8*N +: 8] = settled ? 8'h00 : history_vector[8*N +: 8];
    end
  end

  assign alloc_valid = captured_q;
  assign alloc_kind = kind;
  assign alloc_dest = dest;
  assign alloc_ltag = ltag;
  assign alloc_src_tag = src_tag;
  assign alloc_payload = payload;

  // every slice keeps one entry beyond the captured group and the next transfer
  logic [3:0] room;

  for (genvar k = 0; k < 4; k++) begin : g_room
    logic [5:0] count;

    always_comb begin
      count = 6'(captured_q[k]);
      for (int i = 0; i < ENTRIES; i++) begin
        count = count + 6'(occupied[ENTRIES*k + i]);
      end
    end

    assign room[k] = count <= 6'(ENTRIES - 2);
  end

  always_ff @(posedge aon_clk) begin
    if (rst) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= cfg_ready & ~bist_hold & (&room);
    end
  end

endmodule
