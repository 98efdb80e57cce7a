`timescale 1ns/1ps

module check_tb;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   disp_valid = '0;
  logic         disp_ready;
  logic [7:0]   disp_kind = '0;
  logic [31:0]  disp_src_a = '0;
  logic [31:0]  disp_src_b = '0;
  logic [31:0]  disp_src_c = '0;
  logic [11:0]  disp_src_ready = '0;
  logic [31:0]  disp_dest = '0;
  logic [31:0]  disp_ltag = '0;
  logic [183:0] disp_payload = '0;
  logic         disp_fusion_en;
  logic [3:0]   disp_slice_en;
  logic [3:0]   iss_alu_valid;
  logic [7:0]   iss_alu_kind;
  logic [183:0] iss_alu_payload;
  logic [31:0]  iss_alu_dest;
  logic [31:0]  iss_alu_src_a;
  logic [31:0]  iss_alu_src_b;
  logic [31:0]  iss_alu_src_c;
  logic [31:0]  iss_alu_ltag;
  logic [3:0]   iss_alu_spec;
  logic [15:0]  iss_alu_vec;
  logic [1:0]   iss_ld_valid;
  logic [1:0]   iss_ld_half;
  logic [91:0]  iss_ld_payload;
  logic [15:0]  iss_ld_tag;
  logic [15:0]  iss_ld_src_a;
  logic [15:0]  iss_ld_src_b;
  logic [1:0]   iss_ld_spec;
  logic [7:0]   iss_ld_vec;
  logic [3:0]   lret_kind = '0;
  logic [15:0]  lret_tag = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  shikra_iq dut (.*);

  // clock nets of the scan flops and the two roots, written for this netlist
  `include "check_nets.svh"

  // functional clocks with a start offset each
  real core_period = 0.0;
  real core_half;
  real fabric_half = 1.25;
  real tck_half = 2.5;
  int  core_phase_ps = 0;
  int  fabric_phase_ps = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core_clk period given (+period_ns)");
      $finish;
    end
    core_half = core_period / 2;
    $display("CHECK_TB period core_clk=%0.3f ns", core_period);
    void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
    #(core_phase_ps / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
    #(fabric_phase_ps / 1000.0);
    forever #(fabric_half) fabric_clk = ~fabric_clk;
  end

  int failures = 0;

  task automatic fail(string text);
    $display("ERROR %s", text);
    failures++;
  endtask

  // pattern source
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // shift clock with a count of the scan flops clocked at each edge
  int edge_count = 0;
  int edge_largest = 0;
  int edge_total = 0;
  int edge_idle = 0;
  int rotation_counts [6];

  task automatic tck_pulse(input int position);
    logic [CLOCK_NETS-1:0] previous;
    logic [CLOCK_NETS-1:0] present;
    int clocked;
    previous = clock_nets;
    tck = 1'b1;
    #(tck_half / 2);
    present = clock_nets;
    clocked = 0;
    for (int i = 0; i < CLOCK_NETS; i++) begin
      if (!previous[i] && present[i]) begin
        clocked += CLOCK_WEIGHT[i];
      end
    end
    edge_count++;
    edge_total += clocked;
    if (clocked > edge_largest) begin
      edge_largest = clocked;
    end
    if (position < 0) begin
      edge_idle += clocked;
    end else if (position < 6) begin
      rotation_counts[position] = clocked;
    end
    #(tck_half / 2);
    tck = 1'b0;
    #(tck_half);
  endtask

  // tck edges of the lead-in, before group 0
  int idle_edges = 6;

  // one shift window: the idle edges, then 6 edges per bit
  // scan_out is sampled before the first edge of each rotation
  task automatic shift_window(input int bits, input bit random_in, ref logic [15:0] loaded [], ref logic [15:0] unloaded []);
    loaded = new[bits];
    unloaded = new[bits];
    scan_en = 1'b1;
    #(4 * 2 * tck_half);
    for (int edge_index = 0; edge_index < idle_edges; edge_index++) begin
      tck_pulse(-1);
    end
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = random_in ? next_bit() : 1'b0;
      end
      loaded[bit_index] = scan_in;
      unloaded[bit_index] = scan_out;
      for (int group = 0; group < 6; group++) begin
        tck_pulse(bit_index == 0 ? group : 6);
      end
    end
    #(tck_half);
    scan_en = 1'b0;
  endtask

  task automatic print_bits(string label, ref logic [15:0] values []);
    string text;
    for (int chain = 0; chain < 16; chain++) begin
      text = "";
      for (int i = 0; i < values.size(); i++) begin
        text = {text, values[i][chain] === 1'b1 ? "1" : (values[i][chain] === 1'b0 ? "0" : "x")};
      end
      $display("%s %0d %s", label, chain, text);
    end
  endtask

  task automatic enter_test_mode();
    trst_n = 1'b0;
    tms = 1'b1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #20;
    test_mode = 1'b1;
  endtask

  // scan shift through every chain
  task automatic run_shift();
    string activity_file;
    logic [15:0] loaded [];
    logic [15:0] unloaded [];
    int bits;
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 2 * MAX_CHAIN + 8;
    end
    enter_test_mode();
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
    shift_window(bits, 1'b1, loaded, unloaded);
    print_bits("SHIFT_IN", loaded);
    print_bits("SHIFT_OUT", unloaded);
    $display("EDGES bits=%0d edges=%0d idle=%0d largest=%0d total=%0d scan_flops=%0d rotation=%0d,%0d,%0d,%0d,%0d,%0d",
      bits, edge_count, edge_idle, edge_largest, edge_total, SCAN_FLOPS,
      rotation_counts[0], rotation_counts[1], rotation_counts[2],
      rotation_counts[3], rotation_counts[4], rotation_counts[5]);
  endtask

  // shift in, capture with two functional pulses, shift out
  int core_pulses = 0;
  int fabric_pulses = 0;
  bit counting = 1'b0;

  always @(posedge core_root) begin
    if (counting) begin
      core_pulses++;
    end
  end

  always @(posedge fabric_root) begin
    if (counting) begin
      fabric_pulses++;
    end
  end

  task automatic run_capture();
    logic [15:0] loaded [];
    logic [15:0] unloaded [];
    logic [15:0] response [];
    enter_test_mode();
    shift_window(MAX_CHAIN, 1'b1, loaded, unloaded);
    counting = 1'b1;
    #80;
    counting = 1'b0;
    shift_window(MAX_CHAIN, 1'b0, unloaded, response);
    print_bits("LOADED", loaded);
    print_bits("RESPONSE", response);
    $display("CAPTURE core_pulses=%0d fabric_pulses=%0d core_phase_ps=%0d fabric_phase_ps=%0d",
      core_pulses, fabric_pulses, core_phase_ps, fabric_phase_ps);
  endtask

  // tap access, with tdo sampled before each rising edge
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(tck_half);
    sampled = tdo;
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
  endtask

  task automatic tap_moves(input string moves);
    logic ignored;
    foreach (moves[i]) begin
      tap_step(moves[i] == "1", 1'b0, ignored);
    end
  endtask

  // from Run-Test/Idle through a shift of either register and back
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    tap_moves(instruction ? "1100" : "100");
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_moves("10");
  endtask

  task automatic run_bist();
    logic [63:0] value;
    int cycles;
    #20;
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    tap_moves("111110");

    tap_shift(1'b0, 32, 64'h0, value);
    $display("TAP idcode=%08h", value[31:0]);

    tap_shift(1'b1, 4, 64'hF, value);
    tap_shift(1'b0, 24, 64'h00A5_C3E1, value);
    $display("TAP bypass_in=%06h bypass_out=%06h", 24'hA5_C3E1, value[23:0]);

    tap_shift(1'b1, 4, 64'h8, value);
    cycles = 0;
    while (cycles < 2000) begin
      tap_moves("0000");
      cycles += 4;
      tap_shift(1'b0, 17, 64'h0, value);
      if (value[0] === 1'b1) begin
        break;
      end
    end
    $display("BIST status=%05h done=%b pass=%02h fail=%02h tck_cycles=%0d", value[16:0], value[0], value[8:1], value[16:9], cycles);

    tap_shift(1'b1, 4, 64'h1, value);
    tap_shift(1'b0, 32, 64'h0, value);
    $display("TAP idcode_after=%08h", value[31:0]);
  endtask

  initial begin
    string mode;
    int seed;
    if ($value$plusargs("pattern_seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545_f491;
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "shift";
    end
    void'($value$plusargs("idle_edges=%d", idle_edges));
    case (mode)
      "shift":   run_shift();
      "capture": run_capture();
      "bist":    run_bist();
      default:   fail({"unknown mode ", mode});
    endcase
    $display("CHECK_TB %s done, %0d errors", mode, failures);
    $finish;
  end

endmodule
