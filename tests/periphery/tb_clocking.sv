`timescale 1ps/1ps

module tb_clocking;

  parameter int CORE_HALF    = 588;
  localparam int FABRIC_HALF = 1250;
  localparam int TCK_HALF    = 2500;
  localparam int GROUPS      = 6;
  localparam int LEAD_IN     = 6;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   core_extra = 0;
  int   fabric_extra = 0;
  bit   core_stopped = 1'b0;
  bit   fabric_stopped = 1'b0;

  // functional clocks, with a one-off stretch to move their phase against tck
  // a stretch is taken when a half period starts, so one set during a half period
  // lengthens the next one; a stopped clock stays low
  int core_delay;
  int fabric_delay;

  always begin
    core_delay = CORE_HALF + core_extra;
    core_extra = 0;
    #(core_delay);
    if (!(core_stopped && !core_clk)) core_clk = ~core_clk;
  end

  always begin
    fabric_delay = FABRIC_HALF + fabric_extra;
    fabric_extra = 0;
    #(fabric_delay);
    if (!(fabric_stopped && !fabric_clk)) fabric_clk = ~fabric_clk;
  end

  longint core_rise = 0;
  longint fabric_rise = 0;

  always @(posedge core_clk) core_rise = $time;
  always @(posedge fabric_clk) fabric_rise = $time;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  logic       core_root;
  logic       fabric_root;
  logic       core_selected;
  logic       fabric_selected;
  logic [5:0] phase;
  logic [3:0] slice_clk;
  logic       shared_clk;
  logic       aon_clk;
  logic       fabric_gclk;

  iq_clock_control u_core_clock_control (
    .func_clk     (core_clk),
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_out      (core_root),
    .tck_selected (core_selected)
  );

  iq_clock_control u_fabric_clock_control (
    .func_clk     (fabric_clk),
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_out      (fabric_root),
    .tck_selected (fabric_selected)
  );

  iq_shift_phase u_shift_phase (
    .tck          (tck),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .tck_selected (core_selected & fabric_selected),
    .phase        (phase)
  );

  iq_clocks u_clocks (
    .core_root        (core_root),
    .fabric_root      (fabric_root),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .phase            (phase),
    .rst              (1'b0),
    .slice_busy       (4'b0000),
    .shared_busy      (1'b0),
    .snapshot_pending (1'b0),
    .bist_running     (1'b0),
    .slice_clk        (slice_clk),
    .shared_clk       (shared_clk),
    .aon_clk          (aon_clk),
    .fabric_gclk      (fabric_gclk)
  );

  // edge counters: slices 0 to 3, shared, always-on, fabric
  int edges [7];

  always @(posedge slice_clk[0]) edges[0]++;
  always @(posedge slice_clk[1]) edges[1]++;
  always @(posedge slice_clk[2]) edges[2]++;
  always @(posedge slice_clk[3]) edges[3]++;
  always @(posedge shared_clk) edges[4]++;
  always @(posedge aon_clk) edges[5]++;
  always @(posedge fabric_gclk) edges[6]++;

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

  task automatic clear_edges();
    for (int g = 0; g < 7; g++) edges[g] = 0;
  endtask

  task automatic tck_cycle();
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // functional clocks run with tck parked
  // the fabric may miss one edge of those that fit in the window, by its phase
  task automatic check_functional(input string name);
    int fabric_least = (20 * 2 * CORE_HALF) / (2 * FABRIC_HALF) - 1;
    clear_edges();
    #(20 * 2 * CORE_HALF);
    check(edges[5] >= 19 && edges[6] >= fabric_least && edges[0] == 0 && edges[4] == 0,
          $sformatf("%s: always-on %0d, fabric %0d edges in 20 core cycles (at least %0d)", name, edges[5], edges[6],
                    fabric_least));
  endtask

  // one shift window of the given rotations, with scan_en rising lead ps before tck edge 1,
  // and test_mode with it on entry from functional mode
  // every clock edge from scan_en rising on is counted against the tck edge before it
  task automatic shift_window(input int rotations, input int lead, input bit from_functional, input string name);
    int previous [7];
    bit ok = 1'b1;
    int first_group = -1;
    int reported = 0;
    for (int g = 0; g < 7; g++) previous[g] = edges[g];
    if (from_functional) test_mode = 1'b1;
    scan_en = 1'b1;
    #(lead);
    for (int edge_index = 0; edge_index <= LEAD_IN + GROUPS * rotations; edge_index++) begin
      if (edge_index > 0) begin
        for (int g = 0; g < 7; g++) previous[g] = edges[g];
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
        #(TCK_HALF);
      end
      for (int g = 0; g < 7; g++) begin
        int expected;
        int group;
        group = (g == 6) ? 5 : g;
        expected = (edge_index > LEAD_IN && (edge_index - LEAD_IN - 1) % GROUPS == group) ? 1 : 0;
        if (edges[g] - previous[g] != expected) begin
          ok = 1'b0;
          if (reported < 8) begin
            $display("  %s: after tck edge %0d, clock %0d had %0d edges, expected %0d", name, edge_index, g,
                     edges[g] - previous[g], expected);
          end
          reported++;
        end
        if (first_group < 0 && edges[g] != previous[g]) first_group = edge_index;
      end
    end
    check(ok && first_group == LEAD_IN + 1,
          $sformatf("%s: group 0 first on tck edge %0d, one group per edge in order", name, first_group));
  endtask

  // capture window after a complete rotation
  task automatic capture_window(input bit tck_running, input string name);
    bit ok = 1'b1;
    #(TCK_HALF / 2);
    clear_edges();
    scan_en = 1'b0;
    if (tck_running) begin
      repeat (16) tck_cycle();
    end else begin
      #(16 * 2 * TCK_HALF);
    end
    for (int g = 0; g < 7; g++) begin
      if (edges[g] != 2) ok = 1'b0;
    end
    check(ok, $sformatf("%s: capture pulses %0d %0d %0d %0d %0d %0d %0d", name,
                        edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6]));
  endtask

  // stretch that makes a clock rise exactly after ps past the entry time
  function automatic int stretch(input longint last_rise, input int period, input longint entry, input int after);
    longint next_rise = last_rise;
    while (next_rise < entry) next_rise += period;
    return int'(((longint'(after) - (next_rise - entry)) % period + period) % period);
  endfunction

  // entry straight from functional mode: core_clk rises core_after ps and fabric_clk fabric_after ps
  // after test_mode and scan_en rise, and tck edge 1 follows lead ps after them
  task automatic functional_entry(input int core_after, input int fabric_after, input int lead,
                                  input bit tck_toggled, input bit tck_running, input string name);
    longint entry;
    longint core_seen;
    longint fabric_seen;
    scan_en = 1'b0;
    #(10 * 2 * CORE_HALF);
    if (tck_toggled) begin
      repeat (4) tck_cycle();
    end

    @(negedge fabric_clk);
    #(100);
    entry = $time + 10 * 2 * FABRIC_HALF;
    fabric_extra = stretch(fabric_rise, 2 * FABRIC_HALF, entry, fabric_after);
    @(negedge core_clk);
    #(100);
    core_extra = stretch(core_rise, 2 * CORE_HALF, entry, core_after);
    #(entry - $time);

    fork
      begin
        @(posedge core_clk);
        core_seen = $time - entry;
      end
      begin
        @(posedge fabric_clk);
        fabric_seen = $time - entry;
      end
    join_none
    shift_window(2, lead, 1'b1, name);
    check(core_seen == core_after && fabric_seen == fabric_after,
          $sformatf("%s: core_clk rose %0d ps and fabric_clk %0d ps after entry", name, core_seen, fabric_seen));
    capture_window(tck_running, $sformatf("%s, capture with tck %s", name, tck_running ? "running" : "stopped"));

    // back to functional mode
    #(TCK_HALF);
    test_mode = 1'b0;
    #(4 * 2 * CORE_HALF);
    check_functional($sformatf("%s, back in functional mode", name));
  endtask

  // phase offsets of the functional clocks against tck, core_clk's in parts of its period and
  // fabric_clk's in ps
  localparam real CORE_OFFSETS [5] = '{0.0, 0.1165, 0.3495, 0.5952, 0.8529};
  localparam int FABRIC_OFFSETS [5] = '{0, 1900, 620, 2210, 45};

  function automatic int core_part(input real part);
    return int'(part * 2 * CORE_HALF);
  endfunction

  // entry from functional mode: core rise, fabric rise and tck edge 1 after entry, core_clk's in
  // parts of its period and the others in ps
  localparam real ENTRY_CORE [6] = '{0.995, 0.017, 0.51, 0.255, 0.765, 0.85};
  localparam int ENTRY_FABRIC [6] = '{2490, 20, 1250, 2200, 700, 1900};
  localparam int ENTRY_LEAD [6] = '{20, 2500, 4980, 1100, 3700, 300};

  initial begin
    string stopped;

    // power-up in functional mode, tck parked low
    #(4 * 2 * CORE_HALF);
    check(edges[5] >= 3 && edges[6] >= 1,
          $sformatf("power-up: always-on %0d, fabric %0d edges in the first 4 core cycles", edges[5], edges[6]));
    check_functional("power-up, tck parked low");

    // bad input: shift entered with one functional clock stopped
    if ($value$plusargs("stopped_clock=%s", stopped)) begin
      repeat (2) tck_cycle();
      if (stopped == "core") core_stopped = 1'b1;
      else fabric_stopped = 1'b1;
      #(4 * 2 * FABRIC_HALF);
      test_mode = 1'b1;
      scan_en = 1'b1;
      for (int edge_index = 1; edge_index <= LEAD_IN + GROUPS; edge_index++) begin
        #(TCK_HALF);
        $display("tck edge %0d", edge_index);
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
      end
      $display("no error on a lead-in with %s_clk stopped", stopped);
      $finish;
    end

    // enter test mode through capture
    test_mode = 1'b1;
    #(60000);

    if ($test$plusargs("bad_shift_end")) begin
      #(TCK_HALF / 2);
      scan_en = 1'b1;
      repeat (LEAD_IN + 8) tck_cycle();
      #(TCK_HALF / 2);
      scan_en = 1'b0;
      #(TCK_HALF);
      $display("no error on a shift that ended in mid-rotation");
      $finish;
    end

    for (int n = 0; n < 5; n++) begin
      core_extra = core_part(CORE_OFFSETS[n]);
      fabric_extra = FABRIC_OFFSETS[n];
      #(3 * 2 * FABRIC_HALF);
      #(TCK_HALF / 2);
      shift_window(2, TCK_HALF, 1'b0, $sformatf("offset %0d/%0d shift", core_part(CORE_OFFSETS[n]), FABRIC_OFFSETS[n]));
      if (n % 2 == 1) begin
        capture_window(1'b1, $sformatf("offset %0d/%0d capture, tck running", core_part(CORE_OFFSETS[n]),
                                       FABRIC_OFFSETS[n]));
      end else begin
        capture_window(1'b0, $sformatf("offset %0d/%0d capture, tck stopped", core_part(CORE_OFFSETS[n]),
                                       FABRIC_OFFSETS[n]));
      end
    end
    #(TCK_HALF / 2);
    shift_window(1, TCK_HALF, 1'b0, "final shift");

    // leave test mode with the tck side selected and tck parked high
    #(TCK_HALF / 2);
    scan_en = 1'b1;
    repeat (5) tck_cycle();
    #(TCK_HALF);
    tck = 1'b1;
    check(core_selected && fabric_selected, "tck side selected before leaving test mode");
    #(TCK_HALF);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(10);
    check(!core_selected && !fabric_selected, "test_mode low clears the tck side at once");
    #(4 * 2 * CORE_HALF);
    check_functional("leave test mode, tck parked high");

    // again with tck parked low and scan_en left high
    tck = 1'b0;
    test_mode = 1'b1;
    #(60000);
    #(TCK_HALF / 2);
    scan_en = 1'b1;
    repeat (5) tck_cycle();
    check(core_selected && fabric_selected, "tck side selected before leaving test mode, tck low");
    #(TCK_HALF);
    test_mode = 1'b0;
    #(4 * 2 * CORE_HALF);
    check_functional("leave test mode, tck parked low, scan_en high");

    // shift entered straight from functional mode, with tck parked or toggled there before
    for (int n = 0; n < 6; n++) begin
      string tck_state;
      tck_state = (n % 2 == 1) ? "toggled" : "parked";
      functional_entry(core_part(ENTRY_CORE[n]), ENTRY_FABRIC[n], ENTRY_LEAD[n], n % 2 == 1, n % 3 == 2,
                       $sformatf("functional entry, core +%0d, fabric +%0d, tck +%0d ps, tck %s before",
                                 core_part(ENTRY_CORE[n]), ENTRY_FABRIC[n], ENTRY_LEAD[n], tck_state));
    end

    $display("clocking: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clocking tests failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
