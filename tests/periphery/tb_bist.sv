`timescale 1ps/1ps

module tb_bist;

  parameter int CORE_HALF = 588;
  localparam int TCK_HALF  = 2500;

  localparam logic [31:0] IDCODE_VALUE = 32'h20A5_1001;

  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic queue_empty = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  logic         bist_start;
  logic         start_sync;
  logic         hold;
  logic         active;
  logic         wen;
  logic         ren;
  logic [4:0]   addr;
  logic [45:0]  wdata;
  logic [367:0] rdata;
  logic         done;
  logic [7:0]   pass;
  logic [7:0]   fail;

  iq_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_done  (done),
    .bist_pass  (pass),
    .bist_fail  (fail)
  );

  iq_sync u_start_sync (
    .clk (core_clk),
    .rst (rst),
    .d   (bist_start),
    .q   (start_sync)
  );

  iq_bist u_bist (
    .clk         (core_clk),
    .rst         (rst),
    .start       (start_sync),
    .queue_empty (queue_empty),
    .rdata       (rdata),
    .hold        (hold),
    .active      (active),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .wdata       (wdata),
    .done        (done),
    .pass        (pass),
    .fail        (fail)
  );

  // slice s, copy c at 2s+c
  for (genvar m = 0; m < 8; m++) begin : g_sram
    iq_sram u_sram (
      .clk         (core_clk),
      .wen         (1'b0),
      .waddr       (5'd0),
      .wdata       (46'd0),
      .ren         (1'b0),
      .raddr       (5'd0),
      .rdata       (rdata[46*m +: 46]),
      .bist_active (active),
      .bist_wen    (wen),
      .bist_ren    (ren),
      .bist_addr   (addr),
      .bist_wdata  (wdata)
    );
  end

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

  // tdo is sampled just before the rising edge
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i], captured[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data_in[i], data_out[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  // mid-run, counted in core cycles from the start of March C- so that it holds at any core period
  task automatic wait_mid_run();
    for (int n = 0; n < 2000 && !active; n++) @(negedge core_clk);
    repeat (100) @(negedge core_clk);
  endtask

  // poll BIST_STATUS until done
  task automatic wait_done(output logic [16:0] status, output int polls);
    logic [63:0] data_out;
    polls = 0;
    do begin
      idle(20);
      shift_dr(17, '0, data_out);
      status = data_out[16:0];
      polls++;
    end while (!status[0] && polls < 100);
  endtask

  // run length in core cycles
  int core_cycles = 0;
  int active_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (active) active_cycles++;
  end

  // the start crosses from a falling-edge flop, and the held results move only while done is low
  int start_moves = 0;
  int result_moves = 0;

  always @(bist_start) begin
    if (trst_n && tck !== 1'b0) start_moves++;
  end

  logic       done_before = 1'b0;
  logic [7:0] pass_before;
  logic [7:0] fail_before;

  always @(negedge core_clk) begin
    if (done_before === 1'b1 && (pass !== pass_before || fail !== fail_before)) result_moves++;
    done_before = done;
    pass_before = pass;
    fail_before = fail;
  end

  // bad inputs for the two monitors
  logic       start_flipped;
  logic [7:0] fail_flipped;

  initial begin
    if ($test$plusargs("disturb_start")) begin
      wait (done === 1'b1);
      @(posedge tck);
      #1;
      start_flipped = ~bist_start;
      force u_tap.bist_start = start_flipped;
      #1;
      release u_tap.bist_start;
    end
    if ($test$plusargs("disturb_results")) begin
      wait (done === 1'b1);
      repeat (4) @(negedge core_clk);
      fail_flipped = ~fail;
      force u_bist.fail = fail_flipped;
      @(negedge core_clk);
      release u_bist.fail;
    end
  end

  logic [3:0]  ir_captured;
  logic [63:0] data_out;
  logic [16:0] status;
  int          polls;
  logic [7:0]  expect_fail;
  int          expect_fail_value;
  int          start_cycle;

  initial begin
    expect_fail = '0;
    if ($value$plusargs("expect_fail=%h", expect_fail_value)) begin
      expect_fail = 8'(expect_fail_value);
    end

    #(20 * CORE_HALF);
    rst = 1'b0;
    #(3 * TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);

    // identification
    idle(1);
    shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n: %08h, version %0d", data_out[31:0],
                                                    data_out[31:28]));
    shift_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR capture value %04b", ir_captured));
    shift_dr(9, 64'h0AD, data_out);
    check(data_out[8:0] == 9'h15A, $sformatf("BYPASS: one-bit delay (%03h)", data_out[8:0]));
    shift_ir(4'b0101, ir_captured);
    shift_dr(9, 64'h133, data_out);
    check(data_out[8:0] == 9'h066, $sformatf("unlisted code selects BYPASS (%03h)", data_out[8:0]));
    reset_by_tms();
    shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE after Test-Logic-Reset by tms");
    shift_ir(4'b0001, ir_captured);
    shift_dr(32, 64'hFFFF_FFFF, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE instruction");
    shift_dr(40, 64'hC5, data_out);
    check(data_out[31:0] == IDCODE_VALUE && data_out[39:32] == 8'hC5,
          $sformatf("IDCODE register of 32 bits: %08h, then %02h", data_out[31:0], data_out[39:32]));
    check(!hold && !active, "no BIST activity before the instruction");

    // memory BIST, queue not yet empty
    queue_empty = 1'b0;
    shift_ir(4'b1000, ir_captured);
    idle(10);
    check(hold && !active, "BIST waits for an empty queue with dispatch held");
    queue_empty = 1'b1;
    start_cycle = core_cycles;
    active_cycles = 0;
    wait_done(status, polls);
    check(status[0] && status[8:1] == ~expect_fail && status[16:9] == expect_fail,
          $sformatf("March C-: done %0b pass %02h fail %02h", status[0], status[8:1], status[16:9]));
    check(!hold && !active, "dispatch released after done");
    $display("BIST run: %0d core cycles with the SRAMs owned", active_cycles);
    check(active_cycles > 300 && active_cycles < 400, "run length about 320 core cycles");
    shift_dr(17, '0, data_out);
    check(data_out[16:0] == status, "status held while the instruction stays");

    // leaving the instruction clears done
    shift_ir(4'b0001, ir_captured);
    idle(4);
    check(!done, "leaving BIST clears done");
    shift_ir(4'b1000, ir_captured);
    shift_dr(17, '0, data_out);
    check(data_out[0] == 1'b0 && data_out[16:1] == '0, "new run reports not done");

    // trst_n in mid-run
    wait_mid_run();
    check(active, "second run active");
    #(TCK_HALF);
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    #(10 * CORE_HALF);
    check(!active && !hold && !done, "trst_n ends the run, not done");
    idle(1);
    shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE selected after trst_n");

    // core reset in mid-run
    shift_ir(4'b1000, ir_captured);
    wait_mid_run();
    check(active, "third run active");
    @(negedge core_clk);
    rst = 1'b1;
    repeat (3) @(negedge core_clk);
    check(!active && !hold && !done, "core reset stops the run");
    rst = 1'b0;
    wait_done(status, polls);
    check(status[0] && status[16:9] == expect_fail, "run restarts after core reset and completes");

    check(start_moves == 0, $sformatf("BIST start changes only on falling tck edges (%0d other changes)", start_moves));
    check(result_moves == 0, $sformatf("held results stay while done is high (%0d changes)", result_moves));

    $display("bist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bist tests failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
