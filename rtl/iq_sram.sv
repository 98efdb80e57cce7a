module iq_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [4:0]  bist_addr,
  input  logic [45:0] bist_wdata
);

  // bist access
  logic        macro_wen;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic        macro_ren;
  logic [4:0]  macro_raddr;
  logic [45:0] macro_rdata;

  // in scan test the array is neither written nor read and its read data are
  // zero, so that a capture never depends on the array's contents or on a read
  // and a write of one word at one edge
  assign macro_wen   = ~test_mode & (bist_active ? bist_wen : wen);
  assign macro_waddr = bist_active ? bist_addr  : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;
  assign macro_ren   = ~test_mode & (bist_active ? bist_ren : ren);
  assign macro_raddr = bist_active ? bist_addr  : raddr;

  fakeregfile_32x46 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign rdata = test_mode ? '0 : macro_rdata;

endmodule
