module shikra_iq #(
  parameter int ENTRIES = 24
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

endmodule
