`timescale 1ps/1ps

module tb_sram;

  parameter int CORE_HALF = 588;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        wen = 1'b0;
  logic [4:0]  waddr = '0;
  logic [45:0] wdata = '0;
  logic        ren = 1'b0;
  logic [4:0]  raddr = '0;
  logic [45:0] rdata;
  logic        bist_active = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [4:0]  bist_addr = '0;
  logic [45:0] bist_wdata = '0;

  always #(CORE_HALF) clk = ~clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  iq_sram dut (
    .clk         (clk),
    .test_mode   (test_mode),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (rdata),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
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

  // expected contents
  logic [45:0] contents [32];

  function automatic logic [45:0] random_word();
    return {$urandom, $urandom} & {46{1'b1}};
  endfunction

  // one access per cycle, driven after the falling edge and read after the next one
  task automatic write_word(input bit bist, input logic [4:0] address, input logic [45:0] data);
    @(negedge clk);
    if (bist) begin
      bist_wen = 1'b1;
      bist_addr = address;
      bist_wdata = data;
    end else begin
      wen = 1'b1;
      waddr = address;
      wdata = data;
    end
    @(negedge clk);
    wen = 1'b0;
    bist_wen = 1'b0;
  endtask

  task automatic read_word(input bit bist, input logic [4:0] address, output logic [45:0] data);
    @(negedge clk);
    if (bist) begin
      bist_ren = 1'b1;
      bist_addr = address;
    end else begin
      ren = 1'b1;
      raddr = address;
    end
    @(negedge clk);
    ren = 1'b0;
    bist_ren = 1'b0;
    data = rdata;
  endtask

  // every word through one port, against the expected contents
  task automatic read_all(input bit bist, input string name);
    logic [45:0] data;
    int wrong = 0;
    for (int address = 0; address < 32; address++) begin
      read_word(bist, 5'(address), data);
      if (data !== contents[address]) begin
        if (wrong < 4) $display("  %s: word %0d read %h, expected %h", name, address, data, contents[address]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 32 words wrong", name, wrong));
  endtask

  // macro pins and read data while test_mode is high
  int test_edges = 0;
  int macro_writes = 0;
  int macro_reads = 0;
  int nonzero_reads = 0;

  always @(posedge clk) begin
    if (test_mode) begin
      test_edges++;
      if (dut.u_macro.wen_in !== 1'b0) macro_writes++;
      if (dut.u_macro.ren_in !== 1'b0) macro_reads++;
    end
  end

  always @(clk or rdata or test_mode) begin
    #1;
    if (test_mode && rdata !== '0) nonzero_reads++;
  end

  initial begin
    logic [45:0] data;

    // functional access
    for (int address = 0; address < 32; address++) begin
      contents[address] = random_word();
      write_word(1'b0, 5'(address), contents[address]);
    end
    read_all(1'b0, "functional write and read, test_mode low");

    // bist access
    bist_active = 1'b1;
    read_all(1'b1, "bist read of the functional contents");
    for (int address = 0; address < 32; address += 3) begin
      contents[address] = random_word();
      write_word(1'b1, 5'(address), contents[address]);
    end
    write_word(1'b0, 5'd4, ~contents[4]);
    read_all(1'b1, "bist write and read, functional write ignored during bist");
    bist_active = 1'b0;
    read_all(1'b0, "functional read after bist");

    // read data are zero from the instant test_mode rises
    @(negedge clk);
    ren = 1'b1;
    raddr = 5'd7;
    @(negedge clk);
    ren = 1'b0;
    check(rdata === contents[7] && contents[7] !== '0, "read data valid before test_mode rises");
    test_mode = 1'b1;
    #1;
    check(rdata === '0, $sformatf("read data zero 1 ps after test_mode rises (%h)", rdata));

    // test mode: every kind of request on both ports, with colliding addresses too
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      bist_active = cycle[0];
      wen = $urandom_range(1);
      ren = $urandom_range(1);
      bist_wen = $urandom_range(1);
      bist_ren = $urandom_range(1);
      waddr = 5'($urandom);
      raddr = (cycle % 4 == 0) ? waddr : 5'($urandom);
      bist_addr = 5'($urandom);
      wdata = random_word();
      bist_wdata = random_word();
      if (cycle % 8 == 0) begin
        wen = 1'b1;
        ren = 1'b1;
        bist_wen = 1'b1;
        bist_ren = 1'b1;
      end
    end
    @(negedge clk);
    wen = 1'b0;
    ren = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_active = 1'b0;
    @(negedge clk);
    check(macro_writes == 0, $sformatf("test_mode high: macro written at %0d of %0d edges", macro_writes, test_edges));
    check(macro_reads == 0, $sformatf("test_mode high: macro read at %0d of %0d edges", macro_reads, test_edges));
    check(nonzero_reads == 0, $sformatf("test_mode high: read data nonzero at %0d samples", nonzero_reads));

    // functional mode again
    test_mode = 1'b0;
    read_all(1'b0, "contents unchanged by requests in test mode");
    contents[9] = random_word();
    write_word(1'b0, 5'd9, contents[9]);
    read_word(1'b0, 5'd9, data);
    check(data === contents[9], "functional write and read after test mode");
    bist_active = 1'b1;
    contents[10] = random_word();
    write_word(1'b1, 5'd10, contents[10]);
    read_all(1'b1, "bist write and read after test mode");
    bist_active = 1'b0;

    $display("sram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sram tests failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "time-out");
  end

endmodule
