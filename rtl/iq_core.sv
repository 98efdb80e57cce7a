module iq_core #(
  parameter int ENTRIES = 16
) (
  input  logic [3:0]    slice_clk,
  input  logic          shared_clk,
  input  logic          aon_clk,
  input  logic          rst,
  input  logic          cfg_ready,
  input  logic          bist_hold,
  input  logic          test_mode,
  output logic          queue_empty,
  output logic [3:0]    slice_busy,
  output logic          shared_busy,

  // dispatch
  input  logic [3:0]    disp_valid,
  output logic          disp_ready,
  input  logic [7:0]    disp_kind,
  input  logic [31:0]   disp_src_a,
  input  logic [31:0]   disp_src_b,
  input  logic [31:0]   disp_src_c,
  input  logic [11:0]   disp_src_ready,
  input  logic [31:0]   disp_dest,
  input  logic [31:0]   disp_ltag,
  input  logic [183:0]  disp_payload,

  // ALU issue ports
  output logic [3:0]    iss_alu_valid,
  output logic [7:0]    iss_alu_kind,
  output logic [183:0]  iss_alu_payload,
  output logic [31:0]   iss_alu_dest,
  output logic [31:0]   iss_alu_src_a,
  output logic [31:0]   iss_alu_src_b,
  output logic [31:0]   iss_alu_src_c,
  output logic [31:0]   iss_alu_ltag,
  output logic [3:0]    iss_alu_spec,
  output logic [15:0]   iss_alu_vec,

  // load issue ports
  output logic [1:0]    iss_ld_valid,
  output logic [1:0]    iss_ld_half,
  output logic [91:0]   iss_ld_payload,
  output logic [15:0]   iss_ld_tag,
  output logic [15:0]   iss_ld_src_a,
  output logic [15:0]   iss_ld_src_b,
  output logic [1:0]    iss_ld_spec,
  output logic [7:0]    iss_ld_vec,

  // load-pipe returns
  input  logic [3:0]    lret_kind,
  input  logic [15:0]   lret_tag,
  output logic [1:0]    miss_applied,

  // memory BIST
  input  logic          bist_active,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [4:0]    bist_addr,
  input  logic [45:0]   bist_wdata,
  output logic [367:0]  bist_rdata
);

  logic [7:0]             bus_valid;
  logic [63:0]            bus_tag;
  logic [63:0]            bus_vector;
  logic [1:0]             miss;

  logic [3:0]             alloc_valid;
  logic [7:0]             alloc_kind;
  logic [31:0]            alloc_dest;
  logic [31:0]            alloc_ltag;
  logic [95:0]            alloc_src_tag;
  logic [11:0]            alloc_src_ready;
  logic [95:0]            alloc_src_vector;
  logic [183:0]           alloc_payload;
  logic [4*ENTRIES-1:0]   alloc_onehot;
  logic [19:0]            alloc_index;
  logic [4*ENTRIES-1:0]   occupied;
  logic [3:0]             accept;
  logic                   history_live;

  logic [4*ENTRIES-1:0]          alu_grant;
  logic [4*ENTRIES-1:0]          load_request;
  logic [4*ENTRIES-1:0]          load_grant;
  logic [4*ENTRIES*ENTRIES-1:0]  older;
  logic [4*ENTRIES-1:0]          alu_grant_q;
  logic [4*ENTRIES-1:0]          load_grant_q;
  logic [3:0]                    alu_granted;

  logic [31:0]            alu_dest;
  logic [7:0]             alu_kind;
  logic [31:0]            alu_src_a;
  logic [31:0]            alu_src_b;
  logic [31:0]            alu_src_c;
  logic [31:0]            alu_ltag;
  logic [31:0]            alu_vector;
  logic [31:0]            load_tag;
  logic [3:0]             load_half;
  logic [31:0]            load_src_a;
  logic [31:0]            load_src_b;
  logic [31:0]            load_vector;

  logic [3:0]             alu_ren;
  logic [19:0]            alu_raddr;
  logic [3:0]             load_ren;
  logic [19:0]            load_raddr;
  logic [183:0]           alu_rdata;
  logic [183:0]           load_rdata;

  logic [3:0]             slice_active;
  logic                   pipeline_live;
  logic                   returns_live;
  logic                   delay_live;

  // dispatch stage and broadcast history
  iq_dispatch #(.ENTRIES(ENTRIES)) u_dispatch (
    .lane_clk         (slice_clk),
    .shared_clk       (shared_clk),
    .aon_clk          (aon_clk),
    .rst              (rst),
    .cfg_ready        (cfg_ready),
    .bist_hold        (bist_hold),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_kind        (disp_kind),
    .disp_src_a       (disp_src_a),
    .disp_src_b       (disp_src_b),
    .disp_src_c       (disp_src_c),
    .disp_src_ready   (disp_src_ready),
    .disp_dest        (disp_dest),
    .disp_ltag        (disp_ltag),
    .disp_payload     (disp_payload),
    .occupied         (occupied),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bus_vector       (bus_vector),
    .miss             (miss),
    .alloc_valid      (alloc_valid),
    .alloc_kind       (alloc_kind),
    .alloc_dest       (alloc_dest),
    .alloc_ltag       (alloc_ltag),
    .alloc_src_tag    (alloc_src_tag),
    .alloc_src_ready  (alloc_src_ready),
    .alloc_src_vector (alloc_src_vector),
    .alloc_payload    (alloc_payload),
    .accept           (accept),
    .history_live     (history_live)
  );

  // slices with their payload copies
  for (genvar k = 0; k < 4; k++) begin : g_slice
    iq_slice #(.ENTRIES(ENTRIES), .PAIR(k / 2)) u_slice (
      .clk              (slice_clk[k]),
      .rst              (rst),
      .alloc_valid      (alloc_valid[k]),
      .alloc_kind       (alloc_kind[2*k +: 2]),
      .alloc_dest       (alloc_dest[8*k +: 8]),
      .alloc_ltag       (alloc_ltag[8*k +: 8]),
      .alloc_src_tag    (alloc_src_tag[24*k +: 24]),
      .alloc_src_ready  (alloc_src_ready[3*k +: 3]),
      .alloc_src_vector (alloc_src_vector[24*k +: 24]),
      .alloc_onehot     (alloc_onehot[ENTRIES*k +: ENTRIES]),
      .alloc_index      (alloc_index[5*k +: 5]),
      .occupied         (occupied[ENTRIES*k +: ENTRIES]),
      .bus_valid        (bus_valid),
      .bus_tag          (bus_tag),
      .bus_vector       (bus_vector),
      .miss             (miss),
      .alu_grant        (alu_grant[ENTRIES*k +: ENTRIES]),
      .load_request     (load_request[ENTRIES*k +: ENTRIES]),
      .older            (older[ENTRIES*ENTRIES*k +: ENTRIES*ENTRIES]),
      .load_grant       (load_grant[ENTRIES*k +: ENTRIES]),
      .alu_grant_q      (alu_grant_q[ENTRIES*k +: ENTRIES]),
      .alu_dest         (alu_dest[8*k +: 8]),
      .alu_kind         (alu_kind[2*k +: 2]),
      .alu_src_a        (alu_src_a[8*k +: 8]),
      .alu_src_b        (alu_src_b[8*k +: 8]),
      .alu_src_c        (alu_src_c[8*k +: 8]),
      .alu_ltag         (alu_ltag[8*k +: 8]),
      .alu_vector       (alu_vector[8*k +: 8]),
      .load_grant_q     (load_grant_q[ENTRIES*k +: ENTRIES]),
      .load_tag         (load_tag[8*k +: 8]),
      .load_half        (load_half[k]),
      .load_src_a       (load_src_a[8*k +: 8]),
      .load_src_b       (load_src_b[8*k +: 8]),
      .load_vector      (load_vector[8*k +: 8])
    );

    iq_sram u_sram_alu (
      .clk         (slice_clk[k]),
      .test_mode   (test_mode),
      .wen         (alloc_valid[k]),
      .waddr       (alloc_index[5*k +: 5]),
      .wdata       (alloc_payload[46*k +: 46]),
      .ren         (alu_ren[k]),
      .raddr       (alu_raddr[5*k +: 5]),
      .rdata       (alu_rdata[46*k +: 46]),
      .bist_active (bist_active),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    iq_sram u_sram_load (
      .clk         (slice_clk[k]),
      .test_mode   (test_mode),
      .wen         (alloc_valid[k]),
      .waddr       (alloc_index[5*k +: 5]),
      .wdata       (alloc_payload[46*k +: 46]),
      .ren         (load_ren[k]),
      .raddr       (load_raddr[5*k +: 5]),
      .rdata       (load_rdata[46*k +: 46]),
      .bist_active (bist_active),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign bist_rdata[46*(2*k) +: 46] = alu_rdata[46*k +: 46];
    assign bist_rdata[46*(2*k+1) +: 46] = load_rdata[46*k +: 46];
  end

  // load selects over each slice pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    iq_load_select #(.ENTRIES(ENTRIES)) u_load_select (
      .clk             (shared_clk),
      .alloc_first     (alloc_onehot[ENTRIES*(2*p) +: ENTRIES]),
      .alloc_second    (alloc_onehot[ENTRIES*(2*p+1) +: ENTRIES]),
      .occupied_second (occupied[ENTRIES*(2*p+1) +: ENTRIES]),
      .request_first   (load_request[ENTRIES*(2*p) +: ENTRIES]),
      .request_second  (load_request[ENTRIES*(2*p+1) +: ENTRIES]),
      .older_first     (older[ENTRIES*ENTRIES*(2*p) +: ENTRIES*ENTRIES]),
      .older_second    (older[ENTRIES*ENTRIES*(2*p+1) +: ENTRIES*ENTRIES]),
      .grant_first     (load_grant[ENTRIES*(2*p) +: ENTRIES]),
      .grant_second    (load_grant[ENTRIES*(2*p+1) +: ENTRIES])
    );
  end

  // grant, SRAM-read and issue stages
  iq_issue #(.ENTRIES(ENTRIES)) u_issue (
    .slice_clk       (slice_clk),
    .rst             (rst),
    .miss            (miss),
    .alu_grant       (alu_grant),
    .load_grant      (load_grant),
    .alu_grant_q     (alu_grant_q),
    .load_grant_q    (load_grant_q),
    .alu_granted     (alu_granted),
    .alu_ren         (alu_ren),
    .alu_raddr       (alu_raddr),
    .load_ren        (load_ren),
    .load_raddr      (load_raddr),
    .alu_rdata       (alu_rdata),
    .load_rdata      (load_rdata),
    .alu_dest        (alu_dest),
    .alu_kind        (alu_kind),
    .alu_src_a       (alu_src_a),
    .alu_src_b       (alu_src_b),
    .alu_src_c       (alu_src_c),
    .alu_ltag        (alu_ltag),
    .alu_vector      (alu_vector),
    .load_tag        (load_tag),
    .load_half       (load_half),
    .load_src_a      (load_src_a),
    .load_src_b      (load_src_b),
    .load_vector     (load_vector),
    .iss_alu_valid   (iss_alu_valid),
    .iss_alu_kind    (iss_alu_kind),
    .iss_alu_payload (iss_alu_payload),
    .iss_alu_dest    (iss_alu_dest),
    .iss_alu_src_a   (iss_alu_src_a),
    .iss_alu_src_b   (iss_alu_src_b),
    .iss_alu_src_c   (iss_alu_src_c),
    .iss_alu_ltag    (iss_alu_ltag),
    .iss_alu_spec    (iss_alu_spec),
    .iss_alu_vec     (iss_alu_vec),
    .iss_ld_valid    (iss_ld_valid),
    .iss_ld_half     (iss_ld_half),
    .iss_ld_payload  (iss_ld_payload),
    .iss_ld_tag      (iss_ld_tag),
    .iss_ld_src_a    (iss_ld_src_a),
    .iss_ld_src_b    (iss_ld_src_b),
    .iss_ld_spec     (iss_ld_spec),
    .iss_ld_vec      (iss_ld_vec),
    .slice_active    (slice_active),
    .live            (pipeline_live)
  );

  // broadcast bus, delay lines and return capture
  iq_wakeup u_wakeup (
    .shared_clk        (shared_clk),
    .aon_clk           (aon_clk),
    .rst               (rst),
    .lret_kind         (lret_kind),
    .lret_tag          (lret_tag),
    .alu_valid         (alu_granted),
    .alu_dest          (alu_dest),
    .alu_vector        (alu_vector),
    .load_issue_valid  (iss_ld_valid),
    .load_issue_tag    (iss_ld_tag),
    .load_issue_vector (iss_ld_vec),
    .bus_valid         (bus_valid),
    .bus_tag           (bus_tag),
    .bus_vector        (bus_vector),
    .miss              (miss),
    .returns_live      (returns_live),
    .delay_live        (delay_live)
  );

  assign miss_applied = miss;

  // root gate enables
  // a slice gate opens on its lane's live handshake, because the lane registers take a transfer at the edge that ends its cycle
  for (genvar k = 0; k < 4; k++) begin : g_busy
    assign slice_busy[k] = |occupied[ENTRIES*k +: ENTRIES] | accept[k] | alloc_valid[k] | slice_active[k] | bist_active;
  end

  assign shared_busy = |slice_busy | pipeline_live | delay_live | returns_live | history_live;

  assign queue_empty = ~|occupied & ~|alloc_valid & ~pipeline_live & ~delay_live & ~returns_live & ~history_live;

endmodule
