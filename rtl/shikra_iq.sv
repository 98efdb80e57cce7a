module shikra_iq #(
  parameter int ENTRIES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // test
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // dispatch
  input  logic [3:0]   disp_valid,
  output logic         disp_ready,
  input  logic [7:0]   disp_kind,
  input  logic [31:0]  disp_src_a,
  input  logic [31:0]  disp_src_b,
  input  logic [31:0]  disp_src_c,
  input  logic [11:0]  disp_src_ready,
  input  logic [31:0]  disp_dest,
  input  logic [31:0]  disp_ltag,
  input  logic [183:0] disp_payload,
  output logic         disp_fusion_en,
  output logic [3:0]   disp_slice_en,

  // ALU issue ports
  output logic [3:0]   iss_alu_valid,
  output logic [7:0]   iss_alu_kind,
  output logic [183:0] iss_alu_payload,
  output logic [31:0]  iss_alu_dest,
  output logic [31:0]  iss_alu_src_a,
  output logic [31:0]  iss_alu_src_b,
  output logic [31:0]  iss_alu_src_c,
  output logic [31:0]  iss_alu_ltag,
  output logic [3:0]   iss_alu_spec,
  output logic [15:0]  iss_alu_vec,

  // load issue ports
  output logic [1:0]   iss_ld_valid,
  output logic [1:0]   iss_ld_half,
  output logic [91:0]  iss_ld_payload,
  output logic [15:0]  iss_ld_tag,
  output logic [15:0]  iss_ld_src_a,
  output logic [15:0]  iss_ld_src_b,
  output logic [1:0]   iss_ld_spec,
  output logic [7:0]   iss_ld_vec,

  // load-pipe returns
  input  logic [3:0]   lret_kind,
  input  logic [15:0]  lret_tag,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // clock roots
  logic core_root;
  logic fabric_root;
  logic core_tck_selected;
  logic fabric_tck_selected;

  iq_clock_control u_core_clock_control (
    .func_clk     (core_clk),
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_out      (core_root),
    .tck_selected (core_tck_selected)
  );

  iq_clock_control u_fabric_clock_control (
    .func_clk     (fabric_clk),
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_out      (fabric_root),
    .tck_selected (fabric_tck_selected)
  );

  logic [5:0] shift_phase;

  iq_shift_phase u_shift_phase (
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .tck_selected (core_tck_selected & fabric_tck_selected),
    .phase        (shift_phase)
  );

  // root gates
  logic [3:0] slice_clk;
  logic       shared_clk;
  logic       aon_clk;
  logic       fabric_gclk;
  logic       core_rst;
  logic [3:0] slice_busy;
  logic       shared_busy;
  logic       snapshot_pending;
  logic       bist_active;

  iq_clocks u_clocks (
    .core_root        (core_root),
    .fabric_root      (fabric_root),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .phase            (shift_phase),
    .rst              (core_rst),
    .slice_busy       (slice_busy),
    .shared_busy      (shared_busy),
    .snapshot_pending (snapshot_pending),
    .bist_running     (bist_active),
    .slice_clk        (slice_clk),
    .shared_clk       (shared_clk),
    .aon_clk          (aon_clk),
    .fabric_gclk      (fabric_gclk)
  );

  // resets
  logic fabric_rst;

  iq_reset_sync u_core_reset_sync (
    .clk   (aon_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  iq_reset_sync u_fabric_reset_sync (
    .clk   (fabric_gclk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  // registers
  logic         fusion_en;
  logic [3:0]   slice_en;
  logic         cfg_ready;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [223:0] snapshot_held;

  iq_ahb_slave u_ahb_slave (
    .clk              (fabric_gclk),
    .rst              (fabric_rst),
    .bus_rst_n        (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_ready       (cfg_ready),
    .fusion_en        (fusion_en),
    .slice_en         (slice_en),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_held    (snapshot_held)
  );

  iq_config_sync u_config_sync (
    .clk            (aon_clk),
    .rst            (core_rst),
    .fusion_en      (fusion_en),
    .slice_en       (slice_en),
    .disp_fusion_en (disp_fusion_en),
    .disp_slice_en  (disp_slice_en),
    .cfg_ready      (cfg_ready)
  );

  logic [1:0] miss_applied;

  iq_counters u_counters (
    .aon_clk          (aon_clk),
    .shared_clk       (shared_clk),
    .rst              (core_rst),
    .alu_valid        (iss_alu_valid),
    .load_valid       (iss_ld_valid),
    .miss_applied     (miss_applied),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_pending (snapshot_pending),
    .snapshot_held    (snapshot_held)
  );

  // test access and memory BIST
  logic         bist_start;
  logic         bist_start_sync;
  logic         bist_hold;
  logic         bist_wen;
  logic         bist_ren;
  logic [4:0]   bist_addr;
  logic [45:0]  bist_wdata;
  logic [367:0] bist_rdata;
  logic         bist_done;
  logic [7:0]   bist_pass;
  logic [7:0]   bist_fail;
  logic         queue_empty;

  iq_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_fail)
  );

  iq_sync u_bist_start_sync (
    .clk (aon_clk),
    .rst (core_rst),
    .d   (bist_start),
    .q   (bist_start_sync)
  );

  iq_bist u_bist (
    .clk         (aon_clk),
    .rst         (core_rst),
    .start       (bist_start_sync),
    .queue_empty (queue_empty),
    .rdata       (bist_rdata),
    .hold        (bist_hold),
    .active      (bist_active),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .wdata       (bist_wdata),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_fail)
  );

  // queue
  iq_core #(
    .ENTRIES (ENTRIES)
  ) u_core (
    .slice_clk       (slice_clk),
    .shared_clk      (shared_clk),
    .aon_clk         (aon_clk),
    .rst             (core_rst),
    .cfg_ready       (cfg_ready),
    .bist_hold       (bist_hold),
    .test_mode       (test_mode),
    .queue_empty     (queue_empty),
    .slice_busy      (slice_busy),
    .shared_busy     (shared_busy),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_kind       (disp_kind),
    .disp_src_a      (disp_src_a),
    .disp_src_b      (disp_src_b),
    .disp_src_c      (disp_src_c),
    .disp_src_ready  (disp_src_ready),
    .disp_dest       (disp_dest),
    .disp_ltag       (disp_ltag),
    .disp_payload    (disp_payload),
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
    .lret_kind       (lret_kind),
    .lret_tag        (lret_tag),
    .miss_applied    (miss_applied),
    .bist_active     (bist_active),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
