`timescale 1ps/1ps

module tb_registers;

  parameter int CORE_HALF    = 588;
  localparam int FABRIC_HALF = 1250;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  // bus
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // core side stimulus
  logic [3:0] alu_valid = '0;
  logic [1:0] load_valid = '0;
  logic [1:0] miss_applied = '0;

  logic         core_rst;
  logic         fabric_rst;
  logic         fusion_en;
  logic [3:0]   slice_en;
  logic         disp_fusion_en;
  logic [3:0]   disp_slice_en;
  logic         cfg_ready;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic         snapshot_pending;
  logic [223:0] snapshot_held;

  iq_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));
  iq_reset_sync u_fabric_reset_sync (.clk(fabric_clk), .rst_n(fabric_rst_n), .rst(fabric_rst));

  iq_ahb_slave u_ahb_slave (
    .clk              (fabric_clk),
    .rst              (fabric_rst),
    .bus_rst_n        (fabric_rst_n),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hreadyout),
    .ahb_hrdata       (hrdata),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .core_ready       (cfg_ready),
    .fusion_en        (fusion_en),
    .slice_en         (slice_en),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_held    (snapshot_held)
  );

  iq_config_sync u_config_sync (
    .clk            (core_clk),
    .rst            (core_rst),
    .fusion_en      (fusion_en),
    .slice_en       (slice_en),
    .disp_fusion_en (disp_fusion_en),
    .disp_slice_en  (disp_slice_en),
    .cfg_ready      (cfg_ready)
  );

  iq_counters u_counters (
    .aon_clk          (core_clk),
    .shared_clk       (core_clk),
    .rst              (core_rst),
    .alu_valid        (alu_valid),
    .load_valid       (load_valid),
    .miss_applied     (miss_applied),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_pending (snapshot_pending),
    .snapshot_held    (snapshot_held)
  );

  // checks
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

  // four-phase rule: after its reset the core answers only a request that it
  // has seen low first
  bit request_low_since_reset = 1'b0;
  int handshake_violations = 0;
  logic ack_previous = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      request_low_since_reset <= 1'b0;
    end else if (!snapshot_request) begin
      request_low_since_reset <= 1'b1;
    end
    if (snapshot_ack && !ack_previous && !request_low_since_reset) begin
      handshake_violations++;
      $display("  acknowledge of a request raised before the core reset at %0t", $time);
    end
    ack_previous <= snapshot_ack;
  end

  // four-phase order at the slave's ports
  // a request may rise only while the acknowledge is low and after the
  // acknowledge of the previous request has returned low
  bit ack_returned = 1'b1;
  int order_violations = 0;

  always @(negedge snapshot_ack or negedge snapshot_request) begin
    if (!snapshot_ack && !snapshot_request) ack_returned = 1'b1;
  end

  always @(posedge snapshot_request) begin
    if (snapshot_ack || !ack_returned) begin
      order_violations++;
      $display("  request raised at %0t with the acknowledge %s", $time,
               snapshot_ack ? "high" : "not yet returned low");
    end
    ack_returned = 1'b0;
  end

  // core-domain synchronizers in the slave
  // they take no reset, so through every fabric reset each output equals its
  // input as sampled two fabric edges earlier
  logic [1:0] ready_samples;
  logic [1:0] ack_samples;
  int         sampled_edges = 0;
  int         sync_mismatches = 0;

  always @(posedge fabric_clk) begin
    ready_samples <= {ready_samples[0], cfg_ready};
    ack_samples   <= {ack_samples[0], snapshot_ack};
    sampled_edges <= sampled_edges + 1;
  end

  always @(negedge fabric_clk) begin
    if (sampled_edges >= 2 && u_ahb_slave.core_ready_sync !== ready_samples[1]) begin
      sync_mismatches++;
      if (sync_mismatches <= 4) $display("  core status synchronizer differs from its input at %0t", $time);
    end
    if (sampled_edges >= 2 && u_ahb_slave.ack_sync !== ack_samples[1]) begin
      sync_mismatches++;
      if (sync_mismatches <= 4) $display("  acknowledge synchronizer differs from its input at %0t", $time);
    end
  end

  // one AHB transfer, driven and sampled at falling edges
  typedef struct {
    logic [31:0] rdata;
    int          waits;
    bit          error_wait;
    bit          error_end;
  } result_t;

  task automatic drive_address(input bit write, input logic [11:0] addr);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
  endtask

  task automatic finish_transfer(input logic [31:0] wdata, output result_t result);
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    result.waits      = 0;
    result.error_wait = 1'b0;
    while (!hreadyout) begin
      result.waits++;
      result.error_wait = result.error_wait | hresp;
      @(negedge fabric_clk);
    end
    result.error_end = hresp;
    result.rdata     = hrdata;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output result_t result);
    @(negedge fabric_clk);
    while (!hreadyout) @(negedge fabric_clk);
    drive_address(write, addr);
    finish_transfer(wdata, result);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] wdata, output result_t result);
    transfer(1'b1, addr, wdata, result);
  endtask

  task automatic read_word(input logic [11:0] addr, output result_t result);
    transfer(1'b0, addr, '0, result);
  endtask

  function automatic bit okay_zero_wait(input result_t result);
    return result.waits == 0 && !result.error_end;
  endfunction

  function automatic bit two_cycle_error(input result_t result);
    return result.waits == 1 && result.error_wait && result.error_end;
  endfunction

  // transfers back to back: each address phase is driven from the first cycle
  // of the data phase before it and held while hreadyout is low
  localparam int BURST_MAX = 12;

  logic        burst_write [BURST_MAX];
  logic [11:0] burst_addr [BURST_MAX];
  logic [31:0] burst_wdata [BURST_MAX];
  result_t     burst_result [BURST_MAX];
  int          burst_count = 0;

  task automatic burst_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata = '0);
    burst_write[burst_count] = write;
    burst_addr[burst_count]  = addr;
    burst_wdata[burst_count] = wdata;
    burst_count++;
  endtask

  task automatic run_burst();
    int on_bus = -1;
    int in_data = -1;
    int next = 0;
    @(negedge fabric_clk);
    while (!hreadyout) @(negedge fabric_clk);
    forever begin
      if (in_data >= 0) begin
        hwdata = burst_wdata[in_data];
        if (!hreadyout) begin
          burst_result[in_data].waits++;
          burst_result[in_data].error_wait = burst_result[in_data].error_wait | hresp;
        end else begin
          burst_result[in_data].error_end = hresp;
          burst_result[in_data].rdata     = hrdata;
        end
      end
      if (on_bus < 0) begin
        if (next < burst_count) begin
          on_bus = next++;
          burst_result[on_bus].waits      = 0;
          burst_result[on_bus].error_wait = 1'b0;
          burst_result[on_bus].error_end  = 1'b0;
          burst_result[on_bus].rdata      = 'x;
          hsel   = 1'b1;
          htrans = 2'b10;
          haddr  = burst_addr[on_bus];
          hwrite = burst_write[on_bus];
        end else begin
          hsel   = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end
      end
      if (in_data < 0 && on_bus < 0) break;
      if (hreadyout) begin
        in_data = on_bus;
        on_bus  = -1;
      end
      @(negedge fabric_clk);
    end
    burst_count = 0;
  endtask

  function automatic bit error_zero(input result_t result);
    return two_cycle_error(result) && result.rdata == 32'h0;
  endfunction

  // counter stimulus in the core domain
  int expected [7];
  int snapshot_expected [7];

  task automatic note_snapshot();
    for (int i = 0; i < 7; i++) snapshot_expected[i] = expected[i];
  endtask

  task automatic run_traffic(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge core_clk);
      alu_valid    = 4'($urandom());
      load_valid   = 2'($urandom());
      miss_applied = 2'($urandom());
      for (int k = 0; k < 4; k++) expected[k] += int'(alu_valid[k]);
      for (int j = 0; j < 2; j++) expected[4 + j] += int'(load_valid[j]);
      expected[6] += int'(miss_applied[0]) + int'(miss_applied[1]);
    end
    @(negedge core_clk);
    alu_valid    = '0;
    load_valid   = '0;
    miss_applied = '0;
  endtask

  // every cycle moves at least one counter, so counts taken at any earlier
  // time differ from the counts at the stop
  bit traffic_stop = 1'b0;

  task automatic traffic_until_stop();
    logic [7:0] valid;
    forever begin
      @(negedge core_clk);
      if (traffic_stop) break;
      valid = 8'($urandom());
      if (valid == '0) valid = 8'hFF;
      alu_valid    = valid[3:0];
      load_valid   = valid[5:4];
      miss_applied = valid[7:6];
      for (int k = 0; k < 4; k++) expected[k] += int'(alu_valid[k]);
      for (int j = 0; j < 2; j++) expected[4 + j] += int'(load_valid[j]);
      expected[6] += int'(miss_applied[0]) + int'(miss_applied[1]);
    end
    alu_valid    = '0;
    load_valid   = '0;
    miss_applied = '0;
  endtask

  task automatic clear_expected();
    for (int i = 0; i < 7; i++) expected[i] = 0;
  endtask

  task automatic check_counters(input string name);
    result_t result;
    bit      all_match = 1'b1;
    for (int i = 0; i < 7; i++) begin
      read_word(12'h010 + 12'(4 * i), result);
      if (result.rdata != 32'(snapshot_expected[i]) || !okay_zero_wait(result)) begin
        all_match = 1'b0;
        $display("  counter %0d read %0d expected %0d waits %0d error %0b", i, result.rdata,
                 snapshot_expected[i], result.waits, result.error_end);
      end
    end
    check(all_match, name);
  endtask

  task automatic take_snapshot(output result_t result);
    write_word(12'h008, 32'h0, result);
    if (!result.error_end) note_snapshot();
  endtask

  task automatic wait_core_ready();
    while (!u_ahb_slave.core_ready_sync) @(posedge fabric_clk);
  endtask

  // address slot for the given rising edge of fabric_clk after now
  // the slot is the falling edge before that rising edge, or the present time
  // when the first rising edge comes before any falling edge
  task automatic wait_address_slot(input int edge_number);
    #1;
    if (edge_number == 1 && !fabric_clk) return;
    repeat (edge_number - 1) @(posedge fabric_clk);
    @(negedge fabric_clk);
  endtask

  // fabric reset alone with the bus idle, then one access whose address phase
  // is at the given rising edge after the release
  task automatic fabric_reset_then_access(input bit write, input logic [11:0] addr, input int edge_number,
                                          input int low_cycles, input int rise_ps, output bit taken,
                                          output result_t result);
    @(posedge fabric_clk);
    #(rise_ps);
    fabric_rst_n = 1'b0;
    repeat (low_cycles) @(posedge fabric_clk);
    #(rise_ps);
    fabric_rst_n = 1'b1;
    wait_address_slot(edge_number);
    traffic_stop = 1'b1;
    taken = hreadyout;
    drive_address(write, addr);
    finish_transfer(32'h0, result);
  endtask

  result_t result;
  int      core_edges;
  int      snapshot_waits;

  // release of fabric_rst_n, in ps after a rising edge of fabric_clk
  localparam int RISE_PHASES [4] = '{300, 900, 1600, 2200};

  // next to the counters, and words whose low bits alias a counter
  localparam logic [11:0] OUTSIDE_COUNTERS [4] = '{12'h00C, 12'h02C, 12'h030, 12'h050};

  // word 3, words 11 to 16, words whose low bits alias CTRL (0x100, 0x200) or
  // ISSUE_ALU1 (0x3F5), and the last word of the window
  localparam logic [11:0] UNLISTED [11] = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
                                            12'h400, 12'h800, 12'hFD4, 12'hFFC};

  // carry into bit 28, then the wrap at 2^32
  localparam logic [31:0] COUNTER_BOUNDARIES [2] = '{32'h1000_0000, 32'h0000_0000};

  initial begin
    clear_expected();

    // both domains in reset
    repeat (4) @(posedge fabric_clk);
    #100;
    check(hreadyout === 1'b1 && hresp === 1'b0, "reset: ready and OKAY while fabric_rst_n is low");
    core_rst_n = 1'b1;

    // first-cycle write after fabric reset
    @(negedge fabric_clk);
    #300;
    fabric_rst_n = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h000;
    hwrite = 1'b1;
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0050;
    result.waits = 0;
    while (!hreadyout) begin
      result.waits++;
      @(negedge fabric_clk);
    end
    check(!hresp && result.waits >= 1, $sformatf("fabric reset: first-cycle write held %0d cycles, OKAY", result.waits));
    read_word(12'h000, result);
    check(result.rdata == 32'h0000_0050 && okay_zero_wait(result), "fabric reset: first-cycle write took effect");

    // control register access
    write_word(12'h000, 32'hFFFF_FFA1, result);
    check(okay_zero_wait(result), "CTRL write: OKAY, zero wait");
    @(posedge fabric_clk);
    core_edges = 0;
    while (!(disp_fusion_en == 1'b1 && disp_slice_en == 4'hA) && core_edges < 20) begin
      @(posedge core_clk);
      core_edges++;
    end
    check(core_edges >= 2 && core_edges <= 4,
          $sformatf("CTRL reaches disp_slice_en %0d core edges after the write", core_edges));
    read_word(12'h000, result);
    check(result.rdata == 32'h0000_00A1 && okay_zero_wait(result), "CTRL read: reserved bits zero");

    // status before and after core readiness
    wait_core_ready();
    read_word(12'h004, result);
    check(result.rdata == 32'h1 && okay_zero_wait(result), "STATUS read: core_ready");
    write_word(12'h004, 32'h0, result);
    read_word(12'h004, result);
    check(result.rdata == 32'h1 && okay_zero_wait(result), "STATUS write ignored, OKAY");

    // unlisted offsets, written with the complement of CTRL's fields
    begin : check_unlisted
      automatic bit writes_error = 1'b1;
      automatic bit reads_error = 1'b1;
      foreach (UNLISTED[i]) begin
        write_word(UNLISTED[i], 32'h0000_0050, result);
        if (!two_cycle_error(result)) begin
          writes_error = 1'b0;
          $display("  write %03h: waits %0d error %0b/%0b", UNLISTED[i], result.waits, result.error_wait, result.error_end);
        end
        read_word(UNLISTED[i], result);
        if (!error_zero(result)) begin
          reads_error = 1'b0;
          $display("  read %03h: %08h waits %0d error %0b/%0b", UNLISTED[i], result.rdata, result.waits,
                   result.error_wait, result.error_end);
        end
      end
      check(writes_error, "unlisted writes: two-cycle ERROR");
      check(reads_error, "unlisted reads: two-cycle ERROR, zero");
    end
    read_word(12'h000, result);
    check(result.rdata == 32'h0000_00A1 && okay_zero_wait(result), "CTRL unchanged by unlisted writes");
    check(disp_fusion_en == 1'b1 && disp_slice_en == 4'hA, "enables unchanged by unlisted writes");
    read_word(12'h008, result);
    check(result.rdata == 32'h0 && okay_zero_wait(result), "SNAPSHOT read: zero, OKAY");

    // counters before any snapshot
    read_word(12'h010, result);
    check(result.rdata == 32'h0 && okay_zero_wait(result), "counter read before snapshot: zero, OKAY");
    write_word(12'h010, 32'h1234, result);
    read_word(12'h010, result);
    check(result.rdata == 32'h0 && okay_zero_wait(result), "counter write ignored, OKAY");

    // snapshot with the core running
    run_traffic(200);
    take_snapshot(result);
    snapshot_waits = result.waits;
    check(!result.error_end && result.waits > 0, $sformatf("SNAPSHOT write: OKAY after %0d wait states", result.waits));
    check_counters("snapshot: seven counters match");
    begin : check_counter_window
      bit outside_zero = 1'b1;
      foreach (OUTSIDE_COUNTERS[i]) begin
        read_word(OUTSIDE_COUNTERS[i], result);
        if (!error_zero(result)) begin
          outside_zero = 1'b0;
          $display("  offset %03h read %08h waits %0d error %0b", OUTSIDE_COUNTERS[i], result.rdata, result.waits,
                   result.error_end);
        end
      end
      check(outside_zero, "offsets around the counters: two-cycle ERROR, zero, after a snapshot");
    end
    run_traffic(50);
    check_counters("snapshot: read registers hold the last snapshot");
    take_snapshot(result);
    check(!result.error_end, $sformatf("second SNAPSHOT write: OKAY after %0d wait states", result.waits));
    check_counters("second snapshot: counters match");

    // back-to-back snapshots
    for (int n = 0; n < 4; n++) begin
      run_traffic(7);
      take_snapshot(result);
    end
    check_counters("four back-to-back snapshots: counters match");

    // unlisted accesses back to back with listed ones
    burst_add(1'b0, 12'h000);
    burst_add(1'b0, 12'h00C);
    burst_add(1'b0, 12'h004);
    burst_add(1'b1, 12'h02C, 32'h0000_0050);
    burst_add(1'b1, 12'h000, 32'h0000_0031);
    burst_add(1'b1, 12'hFFC, 32'h0000_00A1);
    burst_add(1'b0, 12'h000);
    burst_add(1'b0, 12'hFD4);
    burst_add(1'b1, 12'h03C, 32'h0000_0050);
    burst_add(1'b0, 12'h800);
    burst_add(1'b1, 12'h000, 32'h0000_00A1);
    burst_add(1'b0, 12'h000);
    run_burst();
    check(okay_zero_wait(burst_result[0]) && burst_result[0].rdata == 32'hA1 && error_zero(burst_result[1]) &&
          okay_zero_wait(burst_result[2]) && burst_result[2].rdata == 32'h1,
          "back to back: CTRL, unlisted read, STATUS");
    check(two_cycle_error(burst_result[3]) && okay_zero_wait(burst_result[4]) && two_cycle_error(burst_result[5]) &&
          okay_zero_wait(burst_result[6]) && burst_result[6].rdata == 32'h31,
          "back to back: unlisted write, CTRL write, unlisted write, CTRL holds the listed write");
    check(error_zero(burst_result[7]) && two_cycle_error(burst_result[8]) && error_zero(burst_result[9]) &&
          okay_zero_wait(burst_result[10]) && okay_zero_wait(burst_result[11]) && burst_result[11].rdata == 32'hA1,
          "back to back: three unlisted accesses, then CTRL written and read");

    // unlisted accesses issued while a SNAPSHOT write waits
    run_traffic(20);
    note_snapshot();
    burst_add(1'b1, 12'h008);
    burst_add(1'b0, 12'h00C);
    burst_add(1'b0, 12'h010);
    burst_add(1'b1, 12'h008);
    burst_add(1'b1, 12'h040, 32'hFFFF_FFFF);
    burst_add(1'b0, 12'h028);
    burst_add(1'b0, 12'h000);
    run_burst();
    check(!burst_result[0].error_end && !burst_result[0].error_wait && burst_result[0].waits > 0 &&
          error_zero(burst_result[1]) && okay_zero_wait(burst_result[2]) && burst_result[2].rdata == 32'(snapshot_expected[0]),
          $sformatf("unlisted read held behind %0d SNAPSHOT wait states: two-cycle ERROR, zero", burst_result[0].waits));
    check(!burst_result[3].error_end && burst_result[3].waits > 0 && two_cycle_error(burst_result[4]) &&
          okay_zero_wait(burst_result[5]) && burst_result[5].rdata == 32'(snapshot_expected[6]) &&
          burst_result[6].rdata == 32'hA1,
          $sformatf("unlisted write held behind %0d SNAPSHOT wait states: two-cycle ERROR", burst_result[3].waits));

    // counters near bit 28 and near the wrap
    // the counters have no write path, so a count is deposited into each
    // register and traffic carries it past the boundary
    foreach (COUNTER_BOUNDARIES[b]) begin
      automatic logic [31:0] start [7];
      automatic bit          crossed = 1'b1;
      @(negedge core_clk);
      for (int i = 0; i < 7; i++) begin
        start[i] = COUNTER_BOUNDARIES[b] - 32'(3 + 2 * i);
        u_counters.count[i] = start[i];
        expected[i] = int'(start[i]);
      end
      run_traffic(80);
      for (int i = 0; i < 7; i++) begin
        if (32'(expected[i]) - start[i] < 32'(3 + 2 * i)) crossed = 1'b0;
      end
      check(crossed, $sformatf("traffic carries every counter past %08h", COUNTER_BOUNDARIES[b]));
      take_snapshot(result);
      check(!result.error_end, $sformatf("SNAPSHOT near %08h: OKAY", COUNTER_BOUNDARIES[b]));
      check_counters($sformatf("counters through %08h match", COUNTER_BOUNDARIES[b]));
    end

    // core in reset
    core_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    read_word(12'h004, result);
    check(result.rdata == 32'h0 && okay_zero_wait(result), "STATUS read in core reset: core_ready 0");
    read_word(12'h014, result);
    check(two_cycle_error(result), "counter read in core reset: two-cycle ERROR");
    take_snapshot(result);
    check(two_cycle_error(result), "SNAPSHOT write in core reset: two-cycle ERROR");
    read_word(12'h000, result);
    check(result.rdata == 32'h0000_00A1 && okay_zero_wait(result), "CTRL read in core reset: OKAY");
    burst_add(1'b0, 12'h000);
    burst_add(1'b0, 12'h00C);
    burst_add(1'b1, 12'hFD4, 32'h0000_0050);
    burst_add(1'b0, 12'h004);
    burst_add(1'b0, 12'h014);
    burst_add(1'b1, 12'hFFC, 32'h0000_0050);
    burst_add(1'b0, 12'h000);
    run_burst();
    check(okay_zero_wait(burst_result[0]) && burst_result[0].rdata == 32'hA1 && error_zero(burst_result[1]) &&
          two_cycle_error(burst_result[2]), "unlisted read and write in core reset: two-cycle ERROR");
    check(okay_zero_wait(burst_result[3]) && burst_result[3].rdata == 32'h0 && two_cycle_error(burst_result[4]) &&
          two_cycle_error(burst_result[5]) && okay_zero_wait(burst_result[6]) && burst_result[6].rdata == 32'hA1,
          "core reset: STATUS, counter read and unlisted write back to back");
    check(disp_fusion_en == 1'b1 && disp_slice_en == 4'hF && !cfg_ready, "core reset: enables at defaults, cfg_ready low");

    // core leaves reset
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_edges = 0;
    while (!cfg_ready) begin
      @(posedge core_clk);
      core_edges++;
    end
    check(core_edges >= 4, $sformatf("cfg_ready rises %0d core edges after core_rst_n", core_edges));
    check(disp_fusion_en == 1'b1 && disp_slice_en == 4'hA, "after core reset: enables follow CTRL");
    clear_expected();
    wait_core_ready();
    run_traffic(30);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after core reset: OKAY");
    check_counters("after core reset: counters restart from zero");

    // core reset while a snapshot waits
    run_traffic(20);
    fork
      write_word(12'h008, 32'h0, result);
      begin
        @(posedge hsel);
        #10;
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #10;
        core_rst_n = 1'b1;
      end
    join
    check(two_cycle_error(result) || (result.error_end && result.error_wait),
          $sformatf("core reset during SNAPSHOT wait: ERROR (waits %0d)", result.waits));
    begin : check_counters_kept
      automatic bit kept = 1'b1;
      automatic result_t r;
      wait_core_ready();
      for (int i = 0; i < 7; i++) begin
        read_word(12'h010 + 12'(4 * i), r);
        if (r.rdata != 32'(snapshot_expected[i])) kept = 1'b0;
      end
      check(kept, "core reset during SNAPSHOT wait: read registers keep previous values");
    end
    clear_expected();
    run_traffic(25);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after core reset in mid-snapshot: OKAY");
    check_counters("after core reset in mid-snapshot: counters match");

    // short core reset pulse while a snapshot waits
    run_traffic(10);
    fork
      write_word(12'h008, 32'h0, result);
      begin
        @(posedge hsel);
        #10;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #10;
        core_rst_n = 1'b1;
      end
    join
    check(result.error_end, $sformatf("one-cycle core reset during SNAPSHOT wait: ERROR (waits %0d)", result.waits));
    clear_expected();
    wait_core_ready();
    run_traffic(12);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after short core reset: OKAY");
    check_counters("after short core reset: counters match");

    // short core reset just after the request rises
    run_traffic(10);
    fork
      write_word(12'h008, 32'h0, result);
      begin
        @(posedge snapshot_request);
        #300;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #10;
        core_rst_n = 1'b1;
      end
    join
    // an acknowledge already launched when the reset arrives completes the
    // snapshot with the values from before the reset
    if (result.error_end) begin
      check(1'b1, $sformatf("core reset after the request rose: ERROR (waits %0d)", result.waits));
    end else begin
      note_snapshot();
      repeat (40) @(posedge fabric_clk);
      wait_core_ready();
      check_counters("core reset after the request rose: OKAY with the values from before the reset");
    end
    clear_expected();
    wait_core_ready();
    run_traffic(14);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after a reset that raced the request: OKAY");
    check_counters("after a reset that raced the request: counters match");

    // fabric reset while a snapshot waits
    run_traffic(15);
    fork
      write_word(12'h008, 32'h0, result);
      begin
        @(posedge hsel);
        repeat (3) @(posedge fabric_clk);
        #200;
        fabric_rst_n = 1'b0;
        #50;
        check(hreadyout === 1'b1 && hresp === 1'b0, "fabric reset during SNAPSHOT wait: ready, OKAY");
        repeat (3) @(posedge fabric_clk);
        #200;
        fabric_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge fabric_clk);
    read_word(12'h000, result);
    check(result.rdata == 32'h0000_00F1 && okay_zero_wait(result), "after fabric reset: CTRL at reset value");
    begin : check_fabric_read_zero
      automatic bit zero = 1'b1;
      automatic result_t r;
      for (int i = 0; i < 7; i++) begin
        read_word(12'h010 + 12'(4 * i), r);
        if (r.rdata != 32'h0) zero = 1'b0;
      end
      check(zero, "after fabric reset: read registers zero");
    end
    run_traffic(9);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after fabric reset in mid-snapshot: OKAY");
    check_counters("after fabric reset in mid-snapshot: counters match");
    core_edges = 0;
    while (!(disp_fusion_en == 1'b1 && disp_slice_en == 4'hF) && core_edges < 20) begin
      @(posedge core_clk);
      core_edges++;
    end
    check(core_edges < 20, "after fabric reset: core receives the CTRL reset value");

    // fabric reset released with an access in the first cycle, read
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (3) @(negedge fabric_clk);
    #300;
    fabric_rst_n = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h004;
    hwrite = 1'b0;
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    result.waits = 0;
    while (!hreadyout) begin
      result.waits++;
      @(negedge fabric_clk);
    end
    check(!hresp && result.waits >= 1, $sformatf("fabric reset: first-cycle read held %0d cycles, OKAY", result.waits));

    // fabric reset alone with the core running, access at E1, E2 or E3
    for (int access = 0; access < 3; access++) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin : fabric_reset_alone
        automatic int          number = 3 * access + edge_number - 1;
        automatic int          low_cycles = 2 + (number + number / 4) % 4;
        automatic int          rise_ps = RISE_PHASES[number % 4];
        automatic logic [11:0] counter = 12'h010 + 12'(4 * ((number + 2) % 7));
        automatic logic [11:0] addr = access == 0 ? 12'h004 : access == 1 ? counter : 12'h008;
        automatic logic [31:0] count_before;
        automatic bit          taken;
        automatic string       detail;

        run_traffic(6);
        take_snapshot(result);
        read_word(counter, result);
        count_before = result.rdata;

        traffic_stop = 1'b0;
        fork
          traffic_until_stop();
          fabric_reset_then_access(access == 2, addr, edge_number, low_cycles, rise_ps, taken, result);
        join
        detail = $sformatf("low %0d cycles, release %0d ps after a rising edge, %0d waits, data %08h, error %0b/%0b",
                           low_cycles, rise_ps, result.waits, result.rdata, result.error_wait, result.error_end);

        case (access)
          0: begin
            check(taken && result.rdata == 32'h1 && !result.error_wait && !result.error_end &&
                  result.waits <= 3 - edge_number,
                  $sformatf("fabric reset alone: STATUS read at E%0d returns 1, OKAY (%s)", edge_number, detail));
          end
          1: begin
            check(taken && count_before != 32'h0 && result.rdata == 32'h0 && !result.error_wait && !result.error_end &&
                  result.waits <= 3 - edge_number,
                  $sformatf("fabric reset alone: counter %03h read at E%0d returns zero, OKAY (%s, %08h before)",
                            counter, edge_number, detail, count_before));
          end
          default: begin
            check(taken && !result.error_wait && !result.error_end && result.waits > 0,
                  $sformatf("fabric reset alone: SNAPSHOT write at E%0d OKAY (%s)", edge_number, detail));
            if (!result.error_end) note_snapshot();
            check_counters($sformatf("fabric reset alone: counters after the SNAPSHOT write at E%0d match the write",
                                     edge_number));
          end
        endcase
      end
    end

    // fabric reset pulse after the acknowledge, new SNAPSHOT write at its end
    begin : pulse_after_acknowledge
      automatic logic [223:0] abandoned;
      automatic bit           waiting;
      automatic bit           differ = 1'b0;

      run_traffic(6);
      take_snapshot(result);
      traffic_stop = 1'b0;
      fork
        traffic_until_stop();
        begin
          @(negedge fabric_clk);
          drive_address(1'b1, 12'h008);
          @(negedge fabric_clk);
          hsel   = 1'b0;
          htrans = 2'b00;
          @(posedge snapshot_ack);
          @(negedge fabric_clk);
          abandoned = snapshot_held;

          // 1400 ps low, across one rising edge and released between edges
          #300;
          waiting = !hreadyout;
          fabric_rst_n = 1'b0;
          #1400;
          fabric_rst_n = 1'b1;
          wait_address_slot(1);
          traffic_stop = 1'b1;
          drive_address(1'b1, 12'h008);
          finish_transfer(32'h0, result);
        end
      join

      check(waiting, "fabric reset pulse fell during the SNAPSHOT wait, after the acknowledge rose");
      check(!result.error_wait && !result.error_end && result.waits > 0,
            $sformatf("fabric reset pulse during SNAPSHOT wait: new SNAPSHOT write OKAY after %0d wait states",
                      result.waits));
      if (!result.error_end) note_snapshot();
      for (int i = 0; i < 7; i++) begin
        if (abandoned[32 * i +: 32] != 32'(snapshot_expected[i])) differ = 1'b1;
      end
      check(differ, "fabric reset pulse during SNAPSHOT wait: abandoned counts differ from the new write's");
      check_counters("fabric reset pulse during SNAPSHOT wait: counters from the new write");
    end

    // core reset seen by accesses up to nine core periods after its release
    // a long reset for the first edge, so that the status synchronizer has
    // seen it, and a short one for the last edge inside the nine periods
    for (int access = 0; access < 3; access++) begin
      for (int late = 0; late < 2; late++) begin : core_reset_window
        automatic logic [11:0] addr = access == 0 ? 12'h004 : access == 1 ? 12'h01C : 12'h008;
        automatic string       slot = late ? "the last edge inside nine core periods" : "the first edge";
        automatic string       detail;
        automatic time         deadline;
        automatic bit          in_window;

        @(negedge core_clk);
        core_rst_n = 1'b0;
        if (late) begin
          repeat (1 + access) @(posedge core_clk);
        end else begin
          repeat (4) @(posedge fabric_clk);
          @(posedge core_clk);
        end
        #100;
        core_rst_n = 1'b1;
        deadline = $time + time'(18 * CORE_HALF);

        if (late) begin
          @(negedge fabric_clk);
          while ($time + time'(5 * FABRIC_HALF) <= deadline) @(negedge fabric_clk);
        end else begin
          wait_address_slot(1);
        end
        in_window = $time + time'(3 * FABRIC_HALF) <= deadline;
        drive_address(access == 2, addr);
        finish_transfer(32'h0, result);
        detail = $sformatf("data %08h, %0d waits, error %0b/%0b", result.rdata, result.waits, result.error_wait,
                           result.error_end);

        case (access)
          0: check(in_window && result.rdata == 32'h0 && okay_zero_wait(result),
                   $sformatf("core reset: STATUS read at %s after core_rst_n rises returns 0 (%s)", slot, detail));
          1: check(in_window && two_cycle_error(result),
                   $sformatf("core reset: counter read at %s after core_rst_n rises gets ERROR (%s)", slot, detail));
          default: check(in_window && two_cycle_error(result),
                         $sformatf("core reset: SNAPSHOT write at %s after core_rst_n rises gets ERROR (%s)", slot,
                                   detail));
        endcase
      end
    end

    clear_expected();
    wait_core_ready();
    run_traffic(10);
    take_snapshot(result);
    check(!result.error_end, "SNAPSHOT after the core resets: OKAY");
    check_counters("after the core resets: counters match");

    check(order_violations == 0, "snapshot request raised only after the acknowledge returned low");
    check(sync_mismatches == 0, "core status and acknowledge synchronizers follow the core through every fabric reset");
    check(handshake_violations == 0, "no acknowledge of a request from before a core reset");
    $display("snapshot wait states (first run): %0d", snapshot_waits);
    $display("registers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register tests failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
