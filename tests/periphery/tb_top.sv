`timescale 1ps/1ps

module tb_top;

  parameter int CORE_HALF    = 588;
  localparam int FABRIC_HALF = 1250;
  localparam int TCK_HALF    = 2500;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         disp_ready;
  logic         disp_fusion_en;
  logic [3:0]   disp_slice_en;
  logic [15:0]  scan_out;

  shikra_iq u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out),
    .disp_valid      (4'h0),
    .disp_ready      (disp_ready),
    .disp_kind       ('0),
    .disp_src_a      ('0),
    .disp_src_b      ('0),
    .disp_src_c      ('0),
    .disp_src_ready  ('0),
    .disp_dest       ('0),
    .disp_ltag       ('0),
    .disp_payload    ('0),
    .disp_fusion_en  (disp_fusion_en),
    .disp_slice_en   (disp_slice_en),
    .iss_alu_valid   (),
    .iss_alu_kind    (),
    .iss_alu_payload (),
    .iss_alu_dest    (),
    .iss_alu_src_a   (),
    .iss_alu_src_b   (),
    .iss_alu_src_c   (),
    .iss_alu_ltag    (),
    .iss_alu_spec    (),
    .iss_alu_vec     (),
    .iss_ld_valid    (),
    .iss_ld_half     (),
    .iss_ld_payload  (),
    .iss_ld_tag      (),
    .iss_ld_src_a    (),
    .iss_ld_src_b    (),
    .iss_ld_spec     (),
    .iss_ld_vec      (),
    .lret_kind       ('0),
    .lret_tag        ('0),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hreadyout),
    .ahb_hrdata      (hrdata),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    @(negedge fabric_clk);
    while (!hreadyout) @(negedge fabric_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) @(negedge fabric_clk);
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) clock_tap(i == 3, code[i], unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) clock_tap(i == length - 1, 1'b0, data_out[i]);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  logic [31:0] rdata;
  bit          error;
  logic [63:0] data_out;
  int          polls;
  logic        unused;
  int          ready_edge;

  initial begin
    // resets with tck parked
    #(20 * CORE_HALF);
    check(scan_out == 16'h0, "scan_out zero in functional mode");
    check(!disp_ready, "disp_ready low in core reset");
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;

    // the pins rise with core_clk low, so the next rising edge is the first.
    // the reset synchronizer is a kit flop, whose model updates within the
    // edge that releases it, so the settle count starts one edge earlier
    // here than with a clock-to-output delay (edge 11)
    ready_edge = 0;
    for (int count = 1; count <= 30 && ready_edge == 0; count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (disp_ready) ready_edge = count;
    end
    check(ready_edge == 10, $sformatf("disp_ready rises on core_clk edge %0d after core_rst_n", ready_edge));
    check(disp_ready, "disp_ready high once the configuration has settled");
    check(!$isunknown({disp_ready, disp_fusion_en, disp_slice_en, hreadyout, hresp, tdo, scan_out}),
          "no unknown control output after reset");

    // registers
    transfer(1'b1, 12'h000, 32'h0000_0031, rdata, error);
    transfer(1'b0, 12'h000, 32'h0, rdata, error);
    check(rdata == 32'h31 && !error, "CTRL write and read");
    repeat (6) @(posedge core_clk);
    check(disp_fusion_en && disp_slice_en == 4'h3, "enables reach the dispatch outputs");
    transfer(1'b1, 12'h008, 32'h0, rdata, error);
    check(!error, "SNAPSHOT with the core idle");
    transfer(1'b0, 12'h010, 32'h0, rdata, error);
    check(rdata == 32'h0 && !error, "ISSUE_ALU0 reads zero with no traffic");

    // memory BIST on the core's SRAMs
    clock_tap(1'b0, 1'b0, unused);
    shift_ir(4'b1000);
    polls = 0;
    do begin
      repeat (20) clock_tap(1'b0, 1'b0, unused);
      shift_dr(17, data_out);
      polls++;
    end while (!data_out[0] && polls < 100);
    check(data_out[16:0] == 17'h001FF, $sformatf("BIST through the top: status %05h", data_out[16:0]));
    check(disp_ready, "dispatch released after BIST");

    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top tests failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
