`timescale 1ns/1ps

module xprop_tb;

  // ports, with every input at its idle value
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [3:0]   disp_valid = '0;
  wire          disp_ready;
  logic [7:0]   disp_kind = '0;
  logic [31:0]  disp_src_a = '0;
  logic [31:0]  disp_src_b = '0;
  logic [31:0]  disp_src_c = '0;
  logic [11:0]  disp_src_ready = '0;
  logic [31:0]  disp_dest = '0;
  logic [31:0]  disp_ltag = '0;
  logic [183:0] disp_payload = '0;
  wire          disp_fusion_en;
  wire  [3:0]   disp_slice_en;
  wire  [3:0]   iss_alu_valid;
  wire  [7:0]   iss_alu_kind;
  wire  [183:0] iss_alu_payload;
  wire  [31:0]  iss_alu_dest;
  wire  [31:0]  iss_alu_src_a;
  wire  [31:0]  iss_alu_src_b;
  wire  [31:0]  iss_alu_src_c;
  wire  [31:0]  iss_alu_ltag;
  wire  [3:0]   iss_alu_spec;
  wire  [15:0]  iss_alu_vec;
  wire  [1:0]   iss_ld_valid;
  wire  [1:0]   iss_ld_half;
  wire  [91:0]  iss_ld_payload;
  wire  [15:0]  iss_ld_tag;
  wire  [15:0]  iss_ld_src_a;
  wire  [15:0]  iss_ld_src_b;
  wire  [1:0]   iss_ld_spec;
  wire  [7:0]   iss_ld_vec;
  logic [3:0]   lret_kind = '0;
  logic [15:0]  lret_tag = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  shikra_iq dut (.*);

  real core_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core_clk period given (+period_ns)");
      $finish;
    end
    $display("XPROP period core_clk=%0.3f ns", core_period);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #1.25 fabric_clk = ~fabric_clk;
  always #2.5 tck = ~tck;

  // control outputs, sampled on every falling edge of their own clock
  int samples = 0;
  int unknown = 0;
  bit checking = 1'b0;
  string first_unknown = "";
  int unknown_by_name [string];
  int scan_out_nonzero = 0;

  function automatic void sample(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_by_name.exists(name)) begin
        unknown_by_name[name] = 0;
      end
      unknown_by_name[name]++;
      if (first_unknown == "") begin
        $sformat(first_unknown, "%s=%b at %0t", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample("disp_ready", 16'(disp_ready));
      sample("iss_alu_valid", 16'(iss_alu_valid));
      sample("iss_ld_valid", 16'(iss_ld_valid));
      sample("scan_out", scan_out);
      if (scan_out !== '0) begin
        scan_out_nonzero++;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      sample("ahb_hreadyout", 16'(ahb_hreadyout));
      sample("ahb_hresp", 16'(ahb_hresp));
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      sample("tdo", 16'(tdo));
    end
  end

  // resets held for 40 ns, checked from their last 10 ns on
  initial begin
    #30;
    checking = 1'b1;
    #10;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;
    #200;
    tms = 1'b0;
    #100;
    $display("XPROP samples=%0d unknown=%0d first=%s", samples, unknown, first_unknown == "" ? "none" : first_unknown);
    foreach (unknown_by_name[name]) begin
      $display("XPROP unknown %s in %0d samples", name, unknown_by_name[name]);
    end
    $display("XPROP scan_out_nonzero=%0d", scan_out_nonzero);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
