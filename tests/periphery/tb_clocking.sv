`timescale 1ps/1ps

module tb_clocking;

  localparam int CORE_HALF   = 588;
  localparam int FABRIC_HALF = 1250;
  localparam int TCK_HALF    = 2500;
  localparam int GROUPS      = 6;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   core_extra = 0;
  int   fabric_extra = 0;

  // functional clocks, with a one-off stretch to move their phase against tck
  always begin
    #(CORE_HALF + core_extra);
    core_extra = 0;
    core_clk = ~core_clk;
  end

  always begin
    #(FABRIC_HALF + fabric_extra);
    fabric_extra = 0;
    fabric_clk = ~fabric_clk;
  end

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
  task automatic check_functional(input string name);
    clear_edges();
    #(20 * 2 * CORE_HALF);
    check(edges[5] >= 19 && edges[6] >= 8 && edges[0] == 0 && edges[4] == 0,
          $sformatf("%s: always-on %0d, fabric %0d edges in 20 core cycles", name, edges[5], edges[6]));
  endtask

  // one shift window of the given rotations, checking every tck edge
  task automatic shift_window(input int rotations, input string name);
    int  previous [7];
    bit  ok = 1'b1;
    int  first_group = -1;
    #(TCK_HALF / 2);
    scan_en = 1'b1;
    for (int edge_index = 1; edge_index <= 3 + GROUPS * rotations; edge_index++) begin
      for (int g = 0; g < 7; g++) previous[g] = edges[g];
      tck_cycle();
      for (int g = 0; g < 7; g++) begin
        int expected;
        int group;
        group = (g == 6) ? 5 : g;
        expected = (edge_index >= 4 && (edge_index - 4) % GROUPS == group) ? 1 : 0;
        if (edges[g] - previous[g] != expected) begin
          ok = 1'b0;
          $display("  %s: tck edge %0d, clock %0d had %0d edges, expected %0d", name, edge_index, g,
                   edges[g] - previous[g], expected);
        end
        if (first_group < 0 && edges[g] != previous[g]) first_group = edge_index;
      end
    end
    check(ok && first_group == 4,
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

  // phase offsets of the functional clocks against tck, in ps
  localparam int CORE_OFFSETS [5] = '{0, 137, 411, 700, 1003};
  localparam int FABRIC_OFFSETS [5] = '{0, 1900, 620, 2210, 45};

  initial begin

    // power-up in functional mode, tck parked low
    #(4 * 2 * CORE_HALF);
    check(edges[5] >= 3 && edges[6] >= 1,
          $sformatf("power-up: always-on %0d, fabric %0d edges in the first 4 core cycles", edges[5], edges[6]));
    check_functional("power-up, tck parked low");

    // enter test mode through capture
    test_mode = 1'b1;
    #(60000);

    if ($test$plusargs("bad_shift_end")) begin
      #(TCK_HALF / 2);
      scan_en = 1'b1;
      repeat (3 + 8) tck_cycle();
      #(TCK_HALF / 2);
      scan_en = 1'b0;
      #(TCK_HALF);
      $display("no error on a shift that ended in mid-rotation");
      $finish;
    end

    for (int n = 0; n < 5; n++) begin
      core_extra = CORE_OFFSETS[n];
      fabric_extra = FABRIC_OFFSETS[n];
      #(3 * 2 * FABRIC_HALF);
      shift_window(2, $sformatf("offset %0d/%0d shift", CORE_OFFSETS[n], FABRIC_OFFSETS[n]));
      if (n % 2 == 1) begin
        capture_window(1'b1, $sformatf("offset %0d/%0d capture, tck running", CORE_OFFSETS[n], FABRIC_OFFSETS[n]));
      end else begin
        capture_window(1'b0, $sformatf("offset %0d/%0d capture, tck stopped", CORE_OFFSETS[n], FABRIC_OFFSETS[n]));
      end
    end
    shift_window(1, "final shift");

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
