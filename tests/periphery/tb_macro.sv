`timescale 1ps/1ps

module tb_macro;

  parameter int CORE_HALF = 588;

  logic        clk = 1'b0;
  logic [45:0] rdata;
  logic [4:0]  raddr = '0;
  logic        ren = 1'b0;
  logic [45:0] wdata = '0;
  logic [4:0]  waddr = '0;
  logic        wen = 1'b0;
  logic [45:0] wmask = '1;

  always #(CORE_HALF) clk = ~clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .rclk      (clk),
    .wclk      (clk)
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

  task automatic write_word(input logic [4:0] address, input logic [45:0] data, input logic [45:0] mask);
    @(negedge clk);
    wen   = 1'b1;
    waddr = address;
    wdata = data;
    wmask = mask;
    @(negedge clk);
    wen   = 1'b0;
  endtask

  task automatic read_word(input logic [4:0] address, output logic [45:0] data);
    @(negedge clk);
    ren   = 1'b1;
    raddr = address;
    @(negedge clk);
    ren   = 1'b0;
    data  = rdata;
  endtask

  logic [45:0] data;

  initial begin
    write_word(5'd3, 46'h3FFF_FFFF_FFFF, '1);
    write_word(5'd3, 46'h1234_5678_9ABC, '1);
    read_word(5'd3, data);
    check(data == 46'h1234_5678_9ABC, "write replaces the word");
    write_word(5'd3, 46'h0, 46'h0000_FFFF_0000);
    read_word(5'd3, data);
    check(data == 46'h1234_0000_9ABC, "write mask keeps unmasked bits");
    write_word(5'd4, 46'h2AAA_AAAA_AAAA, '1);
    @(negedge clk);
    wen   = 1'b1;
    waddr = 5'd5;
    wdata = 46'h1555_5555_5555;
    ren   = 1'b1;
    raddr = 5'd4;
    @(negedge clk);
    wen = 1'b0;
    ren = 1'b0;
    check(rdata == 46'h2AAA_AAAA_AAAA, "read and write of different words at one edge");

    if ($test$plusargs("collide")) begin
      @(negedge clk);
      wen   = 1'b1;
      waddr = 5'd7;
      ren   = 1'b1;
      raddr = 5'd7;
      @(negedge clk);
      wen = 1'b0;
      ren = 1'b0;
      $display("no error on a read and write of one word");
    end

    $display("macro: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "macro tests failed");
    end
    $finish;
  end

endmodule
