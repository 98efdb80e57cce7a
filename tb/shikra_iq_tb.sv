module shikra_iq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import iq_model_pkg::*;
  import iq_stim_pkg::*;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST = 4'b1000;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int BIST_OWNERSHIP = 321;

  // BIST crossings: disp_ready is low from this core_clk edge after the falling tck edge that makes
  // BIST current, and BIST_STATUS reads done only this many tck periods after it is set
  localparam int BIST_START_EDGES = 4;
  localparam int BIST_DONE_PERIODS = 2;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] SNAPSHOT = 12'h008;
  localparam bit [11:0] ISSUE_BASE = 12'h010;
  localparam bit [11:0] REPLAY = 12'h028;

  // clocks

  real core_period = 0.0;
  real fabric_period = 2.5;
  real test_period = 5.0;
  real test_skew = 0.0;
  bit test_clock_on = 0;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic tck = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core_clk period given (+period_ns)");
      $display("BENCH FAIL");
      $finish;
    end
    $display("clocks: core_clk %0.3f ns, fabric_clk %0.3f ns, tck %0.3f ns", core_period, fabric_period,
             test_period);
    #0.31;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.77;
    forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    #1.13;
    forever begin
      #(test_period / 2);
      if (test_skew > 0.0) begin
        #(test_skew);
        test_skew = 0.0;
      end
      tck = test_clock_on ? ~tck : 1'b0;
    end
  end

  // design

  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [3:0] disp_valid = '0;
  logic disp_ready;
  logic [7:0] disp_kind = '0;
  logic [31:0] disp_src_a = '0;
  logic [31:0] disp_src_b = '0;
  logic [31:0] disp_src_c = '0;
  logic [11:0] disp_src_ready = '0;
  logic [31:0] disp_dest = '0;
  logic [31:0] disp_ltag = '0;
  logic [183:0] disp_payload = '0;
  logic disp_fusion_en;
  logic [3:0] disp_slice_en;

  logic [3:0] iss_alu_valid;
  logic [7:0] iss_alu_kind;
  logic [183:0] iss_alu_payload;
  logic [31:0] iss_alu_dest;
  logic [31:0] iss_alu_src_a;
  logic [31:0] iss_alu_src_b;
  logic [31:0] iss_alu_src_c;
  logic [31:0] iss_alu_ltag;
  logic [3:0] iss_alu_spec;
  logic [15:0] iss_alu_vec;

  logic [1:0] iss_ld_valid;
  logic [1:0] iss_ld_half;
  logic [91:0] iss_ld_payload;
  logic [15:0] iss_ld_tag;
  logic [15:0] iss_ld_src_a;
  logic [15:0] iss_ld_src_b;
  logic [1:0] iss_ld_spec;
  logic [7:0] iss_ld_vec;

  logic [3:0] lret_kind = '0;
  logic [15:0] lret_tag = '0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  shikra_iq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_kind(disp_kind),
    .disp_src_a(disp_src_a),
    .disp_src_b(disp_src_b),
    .disp_src_c(disp_src_c),
    .disp_src_ready(disp_src_ready),
    .disp_dest(disp_dest),
    .disp_ltag(disp_ltag),
    .disp_payload(disp_payload),
    .disp_fusion_en(disp_fusion_en),
    .disp_slice_en(disp_slice_en),
    .iss_alu_valid(iss_alu_valid),
    .iss_alu_kind(iss_alu_kind),
    .iss_alu_payload(iss_alu_payload),
    .iss_alu_dest(iss_alu_dest),
    .iss_alu_src_a(iss_alu_src_a),
    .iss_alu_src_b(iss_alu_src_b),
    .iss_alu_src_c(iss_alu_src_c),
    .iss_alu_ltag(iss_alu_ltag),
    .iss_alu_spec(iss_alu_spec),
    .iss_alu_vec(iss_alu_vec),
    .iss_ld_valid(iss_ld_valid),
    .iss_ld_half(iss_ld_half),
    .iss_ld_payload(iss_ld_payload),
    .iss_ld_tag(iss_ld_tag),
    .iss_ld_src_a(iss_ld_src_a),
    .iss_ld_src_b(iss_ld_src_b),
    .iss_ld_spec(iss_ld_spec),
    .iss_ld_vec(iss_ld_vec),
    .lret_kind(lret_kind),
    .lret_tag(lret_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // bench state

  iq_model model;
  prng rng;
  rename_model rename;
  load_pipe pipe;

  string test_name = "workload";
  bit trace = 0;
  int seed = 1;
  int cycle_limit = 30000;

  int cycle = 0;
  bit in_reset = 0;
  int reset_age = 0;
  int release_age = 0;
  int unsigned port_count[PORTS];
  int unsigned miss_count = 0;

  bit measuring = 0;
  int window_cycles = 0;
  int window_transfers = 0;
  int window_issues = 0;

  bit bist_exempt = 0;
  bit ready_watch = 0;
  int ready_high[$];
  real ready_high_time[$];
  bit done_near_clear = 0;
  bit done_near_set = 0;

  int last_port_cycle = 0;
  int last_ready_cycle = 0;
  bit return_watch = 0;
  real return_low_from = 0.0;
  int return_cycle = 0;
  int return_gap = 0;
  int ready_before_return = 0;
  string return_when;

  stim_op lone_load[2];
  bit lone_armed = 0;
  int lone_offset = 0;
  int lone_update = 0;

  int fabric_reset_age = 0;
  bit scan_active = 0;
  int tap_update_cycle = 0;
  int tap_capture_cycle = 0;
  real tap_update_edge = 0.0;
  real tck_fall_time = 0.0;
  real tap_update_time = 0.0;
  real tap_capture_time = 0.0;

  always @(negedge tck) tck_fall_time = $realtime;

  initial begin
    foreach (port_count[p]) port_count[p] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model = new();
    void'($value$plusargs("entries=%d", model.entries));
    rng = new(seed);
    rename = new(model, rng);
    pipe = new(model, rng);
  end

  // core side: rename, load pipe and checks, once per core cycle at the falling edge

  always @(negedge core_clk) core_step();

  task automatic core_step();
    int applied;
    int load_id;
    bit [11:0] ready_bits;
    bit [3:0] valid_bits;
    cycle++;
    model.begin_cycle(cycle);
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (model.errors > 40) begin
      $display("BENCH FAIL");
      $finish;
    end

    if (trace) $display("cycle %0d core_rst_n %b ready %b alu %b ld %b", cycle, core_rst_n, disp_ready,
                        iss_alu_valid, iss_ld_valid);
    if (scan_active) begin
      lret_kind <= '0;
      disp_valid <= '0;
      return;
    end
    if (core_rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_age = 0;
        model.reset();
        rename.reset();
        pipe.reset();
      end else begin
        reset_age++;
      end
      foreach (port_count[p]) port_count[p] = 0;
      miss_count = 0;
      lret_kind <= '0;
      lret_tag <= '0;
      disp_valid <= (reset_age >= 4) ? 4'hF : 4'h0;
      disp_dest <= {rng.next()};
      disp_src_ready <= '1;
      if (reset_age >= 4) begin
        if (disp_ready !== 1'b0) model.fail("disp_ready not low while the core is in reset");
        if (iss_alu_valid !== '0 || iss_ld_valid !== '0) model.fail("issue port valid while the core is in reset");
      end
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_age = 0;
    end else begin
      release_age++;
    end

    if ($isunknown(disp_ready) || $isunknown(iss_alu_valid) || $isunknown(iss_ld_valid) ||
        $isunknown(disp_fusion_en) || $isunknown(disp_slice_en))
      model.fail("unknown value on disp_ready, a port valid or a configuration output");
    if (release_age < 4 && disp_ready !== 1'b0)
      model.fail($sformatf("disp_ready high %0d cycles after core reset release", release_age));
    if (scan_out !== '0) model.fail("scan_out not zero in functional mode");
    if (disp_ready === 1'b1 && ready_watch) begin
      ready_high.push_back(cycle);
      ready_high_time.push_back($realtime);
    end

    // load returns
    pipe.drive(cycle);
    lret_kind <= {2'(pipe.kind_now[1]), 2'(pipe.kind_now[0])};
    lret_tag <= {8'(pipe.tag_now[1]), 8'(pipe.tag_now[0])};
    for (int j = 0; j < 2; j++) if (pipe.kind_now[j] == RETURN_MISS) miss_count++;

    // issue ports
    for (int k = 0; k < 4; k++) begin
      if (iss_alu_valid[k] !== 1'b1) continue;
      port_count[k]++;
      if (measuring) window_issues++;
      applied = pipe.discard(iss_alu_vec[4*k +: 4], cycle);
      void'(model.observe_alu(k, iss_alu_kind[2*k +: 2], iss_alu_payload[46*k +: 46],
                              iss_alu_dest[8*k +: 8], iss_alu_src_a[8*k +: 8], iss_alu_src_b[8*k +: 8],
                              iss_alu_src_c[8*k +: 8], iss_alu_ltag[8*k +: 8], iss_alu_spec[k],
                              iss_alu_vec[4*k +: 4], applied));
    end
    for (int j = 0; j < 2; j++) begin
      if (iss_ld_valid[j] !== 1'b1) continue;
      port_count[4 + j]++;
      if (measuring) window_issues++;
      applied = pipe.discard(iss_ld_vec[4*j +: 4], cycle);
      load_id = model.observe_load(j, iss_ld_half[j], iss_ld_payload[46*j +: 46], iss_ld_tag[8*j +: 8],
                                   iss_ld_src_a[8*j +: 8], iss_ld_src_b[8*j +: 8], iss_ld_spec[j],
                                   iss_ld_vec[4*j +: 4], applied);
      if (load_id >= 0) pipe.load_left(cycle, j, load_id, iss_ld_tag[8*j +: 8]);
    end
    if (iss_alu_valid !== '0 || iss_ld_valid !== '0) last_port_cycle = cycle;

    // disp_ready after a BIST run
    // the run owns the SRAMs for BIST_OWNERSHIP cycles from the cycle after the last port cycle at the
    // earliest, and disp_ready is high only after a cycle without a run, hence the two extra cycles
    if (return_watch && disp_ready === 1'b1 && $realtime > return_low_from) begin
      return_watch = 0;
      return_cycle = cycle;
      return_gap = cycle - last_port_cycle;
      ready_before_return = last_ready_cycle;
      if (return_gap < BIST_OWNERSHIP + 2)
        model.fail($sformatf("%s: disp_ready back in %0d, %0d cycles after a micro-op was on an issue port in %0d, so the SRAMs were taken before the queue had drained (at least %0d cycles)",
                             return_when, cycle, return_gap, last_port_cycle, BIST_OWNERSHIP + 2));
    end
    if (disp_ready === 1'b1) last_ready_cycle = cycle;

    model.check_selects();
    model.check_dispatch();
    model.note_ready(disp_ready === 1'b1, release_age < 24 || bist_exempt);

    // dispatch
    if (lone_armed && tap_update_cycle != lone_update) begin
      stim_group group = new_group(last_ready_before_start() + lone_offset);
      lone_load[1] = add(group, 2, KIND_LOAD);
      lone_load[0] = add(group, 0, KIND_LOAD);
      send(group);
      lone_armed = 0;
    end
    rename.prepare(cycle, disp_fusion_en === 1'b1, disp_slice_en);
    valid_bits = '0;
    ready_bits = '0;
    for (int l = 0; l < 4; l++) begin
      stim_op op = rename.group[l];
      if (op == null) continue;
      valid_bits[l] = 1'b1;
      ready_bits[3*l +: 3] = rename.ready_bits(op, cycle);
      disp_kind[2*l +: 2] <= 2'(op.kind);
      disp_src_a[8*l +: 8] <= 8'(op.tag[0]);
      disp_src_b[8*l +: 8] <= 8'(op.tag[1]);
      disp_src_c[8*l +: 8] <= 8'(op.tag[2]);
      disp_dest[8*l +: 8] <= 8'(op.dest);
      disp_ltag[8*l +: 8] <= 8'(op.load_tag);
      disp_payload[46*l +: 46] <= op.payload;
    end
    disp_valid <= valid_bits;
    disp_src_ready <= ready_bits;
    if (disp_ready === 1'b1 && valid_bits != 0) begin
      if (measuring) window_transfers += $countones(valid_bits);
      rename.transferred(cycle, ready_bits);
    end
    if (measuring) window_cycles++;
    if (trace)
      $display("cycle %0d ready %b valid %b alu %b ld %b lret %h free tags %0d pending %0d", cycle, disp_ready,
               valid_bits, iss_alu_valid, iss_ld_valid, lret_kind, rename.free_tags.size(), model.pending.size());
  endtask

  // fabric side: reset behaviour of the slave

  always @(negedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1 && !scan_active) begin
      fabric_reset_age++;
      if (fabric_reset_age >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        model.fail("ahb_hreadyout not high with OKAY while fabric_rst_n is low");
    end else begin
      fabric_reset_age = 0;
    end
  end

  // common steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain(int limit = 3000);
    int start = cycle;
    rename.mode = MODE_OFF;
    while (!(rename.idle() && model.drained() && pipe.idle())) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("queue not drained after %0d cycles (%0d macro-ops pending)", limit,
                             model.pending.size()));
        model.report_pending();
        break;
      end
    end
    cycles(8);
  endtask

  task automatic wait_ready(int limit);
    int start = cycle;
    while (disp_ready !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("disp_ready not high within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
  endtask

  task automatic power_on(bit with_tap);
    core_rst_n = 0;
    fabric_rst_n = 0;
    trst_n = 0;
    test_clock_on = with_tap;
    cycles(16);
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    release_core_reset();
    if (with_tap) begin
      @(negedge tck);
      trst_n = 1;
      tap_to_idle();
    end
    wait_ready(40);
  endtask

  task automatic finish_test();
    drain();
    if (test_clock_on) begin
      repeat (2) @(posedge tck);
      test_clock_on = 0;
    end
    $display("checked %0d port observations, %0d macro-ops transferred, %0d loads, %0d misses, %0d refills",
             model.checks, rename.transfers, model.loads.size(), pipe.misses, pipe.refills);
    $display("%0d discarded copies, %0d speculative issues, %0d decidable select checks, %0d late first micro-ops checked",
             model.discarded, model.speculative, model.select_checks, model.latency_checked);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // AHB master, one transfer at a time

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, input bit release_reset = 0);
    int waited = 0;
    @(negedge fabric_clk);
    if (release_reset) fabric_rst_n = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++waited > 100) begin
        model.fail("AHB address phase never accepted");
        break;
      end
    end
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    error = 0;
    waited = 0;
    forever begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        model.fail("unknown ahb_hreadyout or ahb_hresp in a data phase");
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error) model.fail("ERROR response without its first cycle");
        if (ahb_hresp !== 1'b1 && error) model.fail("ERROR response not held for its second cycle");
        error = (ahb_hresp === 1'b1);
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (error) model.fail("ERROR response with more than one cycle of ahb_hreadyout low");
        error = 1;
      end else if (error) begin
        model.fail("ERROR response dropped before ahb_hreadyout rose");
      end
      if (++waited > 200) begin
        model.fail($sformatf("AHB data phase at %h not finished after 200 cycles", address));
        break;
      end
      @(negedge fabric_clk);
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error != expect_error)
      model.fail($sformatf("AHB write %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                           expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error != expect_error)
      model.fail($sformatf("AHB read %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                           expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      model.fail($sformatf("AHB read %h gave %h, expected %h", address, value, expected));
  endtask

  // AHB master, transfers back to back
  // the next address phase is driven from the first cycle of the data phase before it and held
  // while ahb_hreadyout is low, also through the first cycle of an ERROR response

  bus_access burst[$];

  function automatic void queue_read(bit [11:0] address, bit [31:0] expected = 0, bit check_data = 1);
    bus_access access = new();
    access.write = 0;
    access.address = address;
    access.data = expected;
    access.check_data = check_data;
    burst.push_back(access);
  endfunction

  function automatic void queue_write(bit [11:0] address, bit [31:0] data);
    bus_access access = new();
    access.write = 1;
    access.address = address;
    access.data = data;
    access.check_data = 0;
    burst.push_back(access);
  endfunction

  // the response comes from the register rules of the model, and an unlisted offset reads zero
  function automatic void judge_access(string when, bus_access access, bit core_ready, logic ready[$],
                                       logic error[$], logic [31:0] read_data);
    int response = register_response(access.address[11:2], access.write, core_ready);
    bit listed = register_listed(access.address[11:2]);
    string kind = "read";
    string seen = "";
    bit good = 1;
    if (access.write) kind = "write";
    foreach (ready[i]) seen = {seen, $sformatf(" %b/%b", ready[i], error[i])};
    case (response)
      RESPONSE_OKAY: good = ready.size() == 1 && ready[0] === 1'b1 && error[0] === 1'b0;
      RESPONSE_WAIT: begin
        good = ready.size() >= 2 && ready[$] === 1'b1 && error[$] === 1'b0;
        for (int i = 0; i + 1 < ready.size(); i++) if (ready[i] !== 1'b0 || error[i] !== 1'b0) good = 0;
      end
      default: good = ready.size() == 2 && ready[0] === 1'b0 && error[0] === 1'b1 && ready[1] === 1'b1 &&
                      error[1] === 1'b1;
    endcase
    if (!good)
      model.fail($sformatf("%s: AHB %s %h answered%s (ahb_hreadyout/ahb_hresp in each data-phase cycle), expected %s",
                           when, kind, access.address, seen, response_name(response)));
    if (!access.write && (access.check_data || !listed) && read_data !== (listed ? access.data : 32'h0))
      model.fail($sformatf("%s: AHB read %h gave %h, expected %h", when, access.address, read_data,
                           listed ? access.data : 32'h0));
  endfunction

  task automatic ahb_burst(string when, bit core_ready);
    int on_bus = -1;
    int in_data = -1;
    int next = 0;
    int waited = 0;
    logic ready[$];
    logic error[$];
    forever begin
      @(negedge fabric_clk);
      if (in_data >= 0) begin
        if (burst[in_data].write) ahb_hwdata = burst[in_data].data;
        ready.push_back(ahb_hreadyout);
        error.push_back(ahb_hresp);
      end
      if (on_bus < 0) begin
        if (next < burst.size()) begin
          on_bus = next++;
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_hwrite = burst[on_bus].write;
          ahb_haddr = burst[on_bus].address;
          ahb_hsize = 3'd2;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 0;
        end
      end
      if (in_data < 0 && on_bus < 0) break;

      // the address on the bus is taken, and the data phase ends, at the next edge
      if (ahb_hreadyout === 1'b1) begin
        if (in_data >= 0) judge_access(when, burst[in_data], core_ready, ready, error, ahb_hrdata);
        ready.delete();
        error.delete();
        in_data = on_bus;
        on_bus = -1;
        waited = 0;
      end else if (++waited > 200) begin
        model.fail($sformatf("%s: AHB transfer not finished after 200 cycles", when));
        @(negedge fabric_clk);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        break;
      end
    end
    burst.delete();
  endtask

  function automatic void expect_enables(bit [31:0] value, string when);
    if (disp_fusion_en !== value[0])
      model.fail($sformatf("%s: disp_fusion_en %b, CTRL.fusion_en %b", when, disp_fusion_en, value[0]));
    for (int k = 0; k < 4; k++)
      if (disp_slice_en[k] !== value[4 + k])
        model.fail($sformatf("%s: disp_slice_en[%0d] %b, CTRL.slice_en[%0d] %b", when, k, disp_slice_en[k], k,
                             value[4 + k]));
  endfunction

  // configuration reaches rename about three core cycles after the write
  task automatic configure(bit [31:0] value);
    ahb_write(CTRL, value);
    cycles(12);
    expect_enables(value, $sformatf("12 cycles after CTRL %h was written", value));
  endtask

  // every enable bit is set and cleared on its own and together with the others
  task automatic configure_walk();
    bit [4:0] code;
    bit [31:0] value;
    for (int n = 0; n < 32; n++) begin
      code = 5'(n) ^ 5'(n >> 1);
      if (n % 2 == 1) code = ~code;
      value = {24'h0, code[4:1], 3'b000, code[0]};
      configure(value);
      ahb_expect(CTRL, value);
    end
    configure(32'hF1);
  endtask

  task automatic snapshot();
    ahb_write(SNAPSHOT, 0);
  endtask

  task automatic read_counters(output bit [31:0] values[7], input bit expect_error = 0);
    for (int p = 0; p < 7; p++) ahb_read(ISSUE_BASE + 12'(4 * p), values[p], expect_error);
  endtask

  task automatic expect_counters(string when);
    bit [31:0] values[7];
    snapshot();
    read_counters(values);
    for (int p = 0; p < 6; p++)
      if (values[p] != port_count[p])
        model.fail($sformatf("%s: ISSUE counter of %s is %0d, the bench counted %0d", when, port_name(p),
                             values[p], port_count[p]));
    if (values[6] != miss_count)
      model.fail($sformatf("%s: REPLAY is %0d, the bench counted %0d misses", when, values[6], miss_count));
  endtask

  // unlisted offsets
  // word 3, words 11 to 16, words whose low bits alias CTRL (0x100, 0x200) or ISSUE_ALU1 (0x3F5),
  // and the last word of the window
  localparam bit [11:0] UNLISTED[11] = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
                                         12'h400, 12'h800, 12'hFD4, 12'hFFC};

  // each offset alone, written with the complement of CTRL and read
  task automatic decode_unlisted(bit [31:0] control);
    configure(control);
    foreach (UNLISTED[i]) begin
      queue_write(UNLISTED[i], ~control);
      ahb_burst("unlisted offset alone", 1);
      queue_read(UNLISTED[i]);
      ahb_burst("unlisted offset alone", 1);
    end
    queue_read(CTRL, control);
    queue_read(STATUS, 32'h1);
    ahb_burst("after writes to unlisted offsets", 1);
    cycles(12);
    expect_enables(control, "after writes to unlisted offsets");
  endtask

  // unlisted offsets right after and right before listed ones
  task automatic decode_back_to_back(bit [31:0] control);
    queue_read(CTRL, control);
    queue_read(12'h00C);
    queue_read(STATUS, 32'h1);
    queue_write(12'h02C, ~control);
    queue_write(CTRL, 32'h31);
    queue_write(12'hFFC, control);
    queue_read(CTRL, 32'h31);
    queue_read(12'hFD4);
    queue_write(12'h03C, ~control);
    queue_read(12'h800);
    queue_write(CTRL, control);
    queue_read(CTRL, control);
    ahb_burst("back to back", 1);
    cycles(12);
    expect_enables(control, "after unlisted accesses back to back");
  endtask

  // an unlisted access whose address phase waits behind a SNAPSHOT write, on a drained queue
  task automatic decode_after_snapshot(bit [31:0] control);
    queue_write(SNAPSHOT, 0);
    queue_read(12'h00C);
    queue_read(ISSUE_BASE, port_count[0]);
    queue_write(SNAPSHOT, 0);
    queue_write(12'h040, 32'hFFFF_FFFF);
    queue_read(REPLAY, miss_count);
    queue_write(SNAPSHOT, 0);
    queue_read(12'hFFC);
    queue_read(ISSUE_BASE + 12'h14, port_count[5]);
    queue_read(CTRL, control);
    ahb_burst("behind a SNAPSHOT wait", 1);
  endtask

  // the core is held in reset by the caller
  task automatic decode_in_core_reset(bit [31:0] control);
    queue_read(CTRL, control);
    queue_read(12'h00C);
    queue_write(12'hFD4, ~control);
    queue_read(STATUS, 32'h0);
    queue_read(ISSUE_BASE, 0, 0);
    queue_write(12'hFFC, ~control);
    queue_write(SNAPSHOT, 0);
    queue_read(12'h030);
    queue_read(CTRL, control);
    ahb_burst("core in reset", 0);
  endtask

  // TAP

  task automatic tap_clock(bit mode, bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // tdo is low outside Shift-IR and Shift-DR
  task automatic tap_move(bit mode);
    logic out;
    tap_clock(mode, 0, out);
    if (out !== 1'b0) model.fail($sformatf("tdo %b outside a shift state", out));
  endtask

  task automatic tap_to_idle();
    repeat (5) tap_move(1);
    tap_move(0);
  endtask

  task automatic ir_scan(bit [3:0] code, output logic [3:0] captured);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], captured[i]);
    tap_move(1);
    tap_update_cycle = cycle;
    tap_update_edge = $realtime;
    tap_move(0);
    tap_update_time = tck_fall_time;
  endtask

  task automatic dr_scan(int length, bit [31:0] data, output logic [31:0] captured);
    captured = '0;
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_capture_cycle = cycle;
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) tap_clock(i == length - 1, data[i], captured[i]);
    tap_move(1);
    tap_move(0);
  endtask

  task automatic select_instruction(bit [3:0] code);
    logic [3:0] captured;
    ir_scan(code, captured);
    if (captured !== 4'b0001) model.fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic expect_idcode(string when);
    logic [31:0] value;
    dr_scan(32, 32'h0, value);
    if (value !== IDCODE_VALUE) model.fail($sformatf("%s: IDCODE %h, expected %h", when, value, IDCODE_VALUE));
  endtask

  // the IDCODE register alone between tdi and tdo: its value, then the first tdi bits
  task automatic expect_idcode_register();
    logic [39:0] value;
    bit [39:0] data = 40'hC5;
    select_instruction(IR_IDCODE);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < 40; i++) tap_clock(i == 39, data[i], value[i]);
    tap_move(1);
    tap_move(0);
    $display("idcode %h: version %0d, part number %h, manufacturer %h", value[31:0], value[31:28], value[27:12],
             value[11:1]);
    if (value[31:0] !== IDCODE_VALUE)
      model.fail($sformatf("IDCODE %h (version %0d), expected %h (version %0d)", value[31:0], value[31:28],
                           IDCODE_VALUE, IDCODE_VALUE[31:28]));
    if (value[39:32] !== data[7:0])
      model.fail($sformatf("IDCODE register: tdo gave %h after 32 bits, expected the first tdi bits %h", value[39:32],
                           data[7:0]));
  endtask

  task automatic expect_bypass();
    logic [31:0] value;
    select_instruction(IR_BYPASS);
    dr_scan(9, 32'h0AD, value);
    if (value[8:0] !== {8'hAD, 1'b0}) model.fail($sformatf("BYPASS shifted %b", value[8:0]));
  endtask

  // starts a run with the BIST instruction and polls BIST_STATUS until done
  task automatic bist_run(string when, int bits = 17, int lead = 0);
    bist_exempt = 1;
    bist_watch();
    select_instruction(IR_BIST);
    bist_poll(when, tap_update_cycle, tap_update_time + BIST_START_EDGES * core_period, bits, lead);
  endtask

  task automatic bist_watch();
    ready_high.delete();
    ready_high_time.delete();
    ready_watch = 1;
  endtask

  // disp_ready must be low from low_from until the core_clk edge that sets done, where it rises. A
  // capture more than BIST_DONE_PERIODS tck periods after that edge reads done, and an earlier one
  // does not. Polls of fewer than 17 bits read done alone, after lead cycles in Run-Test/Idle.
  task automatic bist_poll(string when, int request, real low_from, int bits = 17, int lead = 0,
                           int limit = 4000);
    logic [31:0] status;
    real window = BIST_DONE_PERIODS * test_period;
    real clear_capture = -1.0;
    real set_capture = -1.0;
    real rise = -1.0;
    int clear_cycle = 0;
    int set_cycle = 0;
    int rise_cycle = 0;
    bit first = 1;
    ready_watch = 1;
    return_watch = 1;
    return_low_from = low_from;
    return_when = when;
    repeat (lead) tap_move(0);
    forever begin
      dr_scan(bits, 32'h0, status);
      if ($isunknown(status[16:0])) model.fail($sformatf("%s: BIST_STATUS %b has unknown bits", when, status[16:0]));
      if (first && status[0] === 1'b1) model.fail($sformatf("%s: done set in the first capture after the start", when));
      first = 0;
      if (status[0] === 1'b1) break;
      clear_capture = tap_capture_time;
      clear_cycle = tap_capture_cycle;
      if (cycle - request > limit) begin
        model.fail($sformatf("%s: BIST not done after %0d core cycles", when, limit));
        break;
      end
    end
    if (status[0] === 1'b1) begin
      set_capture = tap_capture_time;
      set_cycle = tap_capture_cycle;
      if (bits < 17) dr_scan(17, 32'h0, status);
    end
    ready_watch = 0;
    if (status[8:1] !== 8'hFF || status[16:9] !== 8'h00)
      model.fail($sformatf("%s: BIST pass %b fail %b", when, status[8:1], status[16:9]));

    // done against disp_ready, which rises on the same edge
    foreach (ready_high_time[i])
      if (ready_high_time[i] > low_from) begin
        rise = ready_high_time[i] - core_period / 2;
        rise_cycle = ready_high[i];
        break;
      end
    if (rise >= 0.0 && clear_capture > rise + window)
      model.fail($sformatf("%s: disp_ready high in %0d while BIST was running: the capture in %0d read done clear %0.2f tck periods after it rose, more than %0d",
                           when, rise_cycle, clear_cycle, (clear_capture - rise) / test_period, BIST_DONE_PERIODS));
    if (set_capture >= 0.0) begin
      if (rise < 0.0)
        model.fail($sformatf("%s: BIST_STATUS read done in the capture in %0d with disp_ready low since the start", when,
                             set_cycle));
      else if (set_capture <= rise + window)
        model.fail($sformatf("%s: BIST_STATUS read done in the capture in %0d, %0.2f tck periods after disp_ready rose in %0d, not more than %0d",
                             when, set_cycle, (set_capture - rise) / test_period, rise_cycle, BIST_DONE_PERIODS));
    end
    if (rise >= 0.0 && clear_capture > rise + window - test_period) done_near_clear = 1;
    if (rise >= 0.0 && set_capture >= 0.0 && set_capture <= rise + window + test_period) done_near_set = 1;

    wait_ready(60);
    select_instruction(IR_IDCODE);
    cycles(8);
    if (return_watch) begin
      model.fail($sformatf("%s: disp_ready did not return after the run", when));
      return_watch = 0;
    end else begin
      $display("bist %s: requested in %0d, last issue in %0d, disp_ready back in %0d, %0d cycles later", when,
               request, return_cycle - return_gap, return_cycle, return_gap);
    end
    if (rise >= 0.0 && set_capture >= 0.0)
      $display("bist %s: captures %0.2f tck periods after disp_ready rose read done clear, %0.2f set", when,
               clear_capture < 0.0 ? -1.0 : (clear_capture - rise) / test_period, (set_capture - rise) / test_period);
    bist_exempt = 0;
  endtask

  // runs from a drained queue, polled with one-bit scans from leads of 0 to 5 tck cycles, until one
  // capture has read done clear in the last tck period before the synchronizer passes it and one
  // has read it set in the first period after
  task automatic bist_done_sweep();
    done_near_clear = 0;
    done_near_set = 0;
    for (int n = 0; n < 18 && !(done_near_clear && done_near_set); n++) begin
      drain();
      bist_run($sformatf("done sweep, lead %0d", n % 6), 1, n % 6);
    end
    if (!(done_near_clear && done_near_set))
      model.fail($sformatf("bench: no BIST_STATUS capture next to the end of the done synchronizer (clear %0b, set %0b)",
                           done_near_clear, done_near_set));
  endtask

  // directed macro-ops

  function automatic stim_group new_group(int not_before = 0);
    stim_group group = new();
    group.not_before = not_before;
    return group;
  endfunction

  function automatic stim_op add(stim_group group, int lane, int kind, stim_op a = null, stim_op b = null,
                                 stim_op c = null, int wanted_dest = -1);
    stim_op op = rename.make(lane, kind, a, b, c, wanted_dest);
    group.ops[lane] = op;
    return op;
  endfunction

  function automatic void send(stim_group group);
    rename.directed.push_back(group);
  endfunction

  task automatic wait_transfer(stim_op op, int limit = 200);
    int start = cycle;
    while (op.transfer_cycle < 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail("directed macro-op never transferred");
        break;
      end
    end
  endtask

  task automatic wait_issued(stim_op op, int limit = 400);
    int start = cycle;
    wait_transfer(op);
    while (!model.is_done(op.model_id)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("directed macro-op %0d never issued", op.model_id));
        break;
      end
    end
  endtask

  function automatic void random_traffic(int valid_rate, int miss_rate, int lag_min = 3);
    rename.mode = MODE_RANDOM;
    rename.valid_rate = valid_rate;
    rename.lag_min = lag_min;
    rename.lag_max = 6;
    pipe.miss_rate = miss_rate;
  endfunction

  // runs

  task automatic test_workload();
    power_on(0);
    rename.mode = MODE_WORKLOAD;
    rename.live_window = 48;
    pipe.miss_rate = 0;
    cycles(400);
    measuring = 1;
    cycles(2500);
    measuring = 0;
    $display("FIGURE dispatch_per_cycle %0.3f", real'(window_transfers) / window_cycles);
    $display("FIGURE issue_per_cycle %0.3f", real'(window_issues) / window_cycles);
    drain();
    expect_counters("after the workload");
  endtask

  task automatic test_idle();
    power_on(0);
    cycles(3000);
    ahb_expect(STATUS, 32'h1);
  endtask

  task automatic test_random();
    random_traffic(600, 150);
    pipe.refill_max = 40;
    power_on(0);
    cycles(1200);
    rename.valid_rate = 1000;
    cycles(400);
    rename.lane_enable = 4'b0001;
    cycles(200);
    drain();
    cycles(150);
    expect_counters("from idle");
    rename.lane_enable = 4'hF;
    rename.weight = '{150, 100, 250, 500};
    random_traffic(800, 300);
    pipe.refill_max = 8;
    cycles(800);
    drain();
    expect_counters("after dense refills");
  endtask

  task automatic test_core_reset();
    bit [31:0] kept[7];
    bit [31:0] values[7];
    bit [31:0] status;
    int start;
    power_on(0);
    random_traffic(700, 150);
    cycles(400);
    drain();
    expect_counters("before core reset");
    read_counters(kept);
    random_traffic(700, 150);
    cycles(200);

    // core reset while a snapshot waits
    fork
      ahb_write(SNAPSHOT, 0, 1);
      begin
        @(negedge fabric_clk);
        @(negedge fabric_clk);
        #0.2;
        core_rst_n = 0;
      end
    join
    repeat (6) @(negedge fabric_clk);
    ahb_expect(STATUS, 32'h0);
    ahb_read(ISSUE_BASE, status, 1);
    ahb_read(REPLAY, status, 1);
    ahb_write(SNAPSHOT, 0, 1);
    ahb_expect(CTRL, 32'hF1);
    decode_in_core_reset(32'hF1);
    cycles(20);

    // dispatch is presented from the first cycle after release
    release_core_reset();
    start = cycle;
    while (1) begin
      ahb_read(STATUS, status);
      if (status[0] === 1'b1 || cycle - start > 100) break;
    end
    if (status !== 32'h1) model.fail("STATUS.core_ready not set after core reset release");
    read_counters(values);
    foreach (values[p])
      if (values[p] !== kept[p])
        model.fail($sformatf("counter register %0d changed to %0d by a snapshot that core reset cut off", p, values[p]));
    cycles(300);
    drain();
    expect_counters("after core reset");

    // a pulse of three core cycles must not leave the configuration out of step
    random_traffic(700, 150);
    configure(32'h60);
    cycles(50);
    pulse_core_reset(3);
    cycles(40);
    expect_enables(32'h60, "after a three-cycle core reset");
    ahb_expect(CTRL, 32'h60);
    ahb_expect(STATUS, 32'h1);
    cycles(200);
    configure(32'hF1);
    cycles(100);
    drain();
    expect_counters("after a short core reset");

    // a pulse of one core cycle while every port issues
    rename.mode = MODE_WORKLOAD;
    rename.live_window = 48;
    pipe.miss_rate = 0;
    cycles(100);
    pulse_core_reset(1);
    cycles(40);
    expect_enables(32'hF1, "after a one-cycle core reset");
    random_traffic(700, 150);
    cycles(200);
    drain();
    expect_counters("after a one-cycle core reset");
  endtask

  task automatic test_fabric_reset();
    bit [31:0] low[7];
    bit [31:0] high[7];
    bit [31:0] values[7];
    random_traffic(700, 150);
    configure(32'hF0);
    cycles(100);
    drain();
    expect_counters("before fabric reset");
    random_traffic(700, 150);
    cycles(100);

    // fabric reset while a snapshot waits
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = SNAPSHOT;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    repeat (8) @(negedge fabric_clk);
    if (disp_fusion_en !== 1'b1 || disp_slice_en !== 4'hF)
      model.fail("core did not receive the CTRL defaults during fabric reset");

    // a write in the first cycle after release must take effect
    begin
      bit [31:0] unused;
      bit error;
      ahb_transfer(1, CTRL, 32'h71, unused, error, 1);
      if (error) model.fail("write in the first cycle after fabric reset got ERROR");
    end
    ahb_expect(CTRL, 32'h71);
    cycles(12);
    if (disp_slice_en !== 4'b0111 || disp_fusion_en !== 1'b1)
      model.fail($sformatf("first write after fabric reset not seen by the core: slice_en %b", disp_slice_en));
    read_counters(values);
    foreach (values[p]) if (values[p] !== 0) model.fail($sformatf("counter register %0d not zero after fabric reset", p));

    // the snapshot handshake must recover
    low = '{port_count[0], port_count[1], port_count[2], port_count[3], port_count[4], port_count[5], miss_count};
    snapshot();
    high = '{port_count[0], port_count[1], port_count[2], port_count[3], port_count[4], port_count[5], miss_count};
    read_counters(values);
    foreach (values[p])
      if (values[p] < low[p] || values[p] > high[p])
        model.fail($sformatf("counter %0d snapshot %0d outside %0d to %0d", p, values[p], low[p], high[p]));
    configure(32'hF1);
    cycles(200);
    drain();
    expect_counters("after fabric reset");
  endtask

  task automatic test_tap_reset();
    logic [31:0] value;
    random_traffic(700, 150);
    configure(32'h51);
    expect_idcode("before trst_n");
    expect_bypass();
    cycles(100);

    // reset in the middle of a shift
    tap_clock(1, 0, value[0]);
    tap_clock(0, 0, value[0]);
    tap_clock(0, 0, value[0]);
    repeat (3) tap_clock(0, 1, value[0]);
    @(negedge tck);
    trst_n = 0;
    repeat (3) @(negedge tck);
    trst_n = 1;
    tap_clock(0, 0, value[0]);
    expect_idcode("in the first cycle after trst_n");
    expect_enables(32'h51, "after trst_n alone");
    configure(32'hF1);
    select_instruction(IR_IDCODE);
    expect_idcode("after IR scan");
    cycles(300);
    drain();
    expect_counters("after TAP reset");
  endtask

  task automatic test_slices();
    stim_op load;
    stim_group group;
    int start;
    power_on(0);

    // slice 3 full under a held lane, then disabled
    load = null;
    group = new_group();
    load = add(group, 3, KIND_LOAD);
    pipe.force_miss(load.dest, 250);
    send(group);
    for (int n = 0; n < model.entries + 8; n++) begin
      group = new_group();
      void'(add(group, 3, KIND_ALU, load));
      for (int l = 0; l < 3; l++) void'(add(group, l, (n % 2) ? KIND_ALU : KIND_LOAD_OP));
      send(group);
    end
    start = cycle;
    while (model.live_entries(3, cycle, cycle) < model.entries - 2) begin
      @(posedge core_clk);
      if (cycle - start > 300) begin
        model.fail("bench: slice 3 did not fill");
        break;
      end
    end
    cycles(20);
    if (disp_ready !== 1'b0) model.fail("disp_ready high with slice 3 full");
    configure(32'h71);
    cycles(40);
    if (disp_ready !== 1'b0) model.fail("disp_ready high with slice 3 full and disabled");
    start = cycle;
    while (pipe.refill_cycle_of(load.dest) >= 0 && cycle - start < 600) @(posedge core_clk);
    cycles(100);
    if (rename.withdrawn == 0) model.fail("bench: no macro-op was held back from the disabled slice");
    random_traffic(700, 150);
    cycles(300);
    configure(32'hF1);
    cycles(300);

    // slice 1 disabled with live entries
    random_traffic(1000, 100);
    cycles(100);
    configure(32'hD1);
    cycles(200);
    configure(32'hF1);
    cycles(100);

    // fusion switched under fused traffic
    rename.weight = '{100, 300, 100, 500};
    cycles(100);
    configure(32'hF0);
    cycles(100);
    rename.fused_forced = 1;
    cycles(60);
    rename.fused_forced = 0;
    cycles(200);
    configure(32'hF1);
    cycles(200);
    drain();
    expect_counters("after slice and fusion changes");
  endtask

  task automatic test_counters();
    bit [31:0] first[7];
    bit [31:0] second[7];
    bit [31:0] low[7];
    bit [31:0] high[7];
    ahb_expect(CTRL, 32'hF1);
    ahb_expect(STATUS, 32'h1);
    ahb_write(STATUS, 32'h0);
    ahb_expect(STATUS, 32'h1);
    expect_counters("after reset");
    ahb_write(ISSUE_BASE, 32'h1234);
    ahb_expect(ISSUE_BASE, 32'h0);

    random_traffic(800, 200);
    cycles(500);
    low = '{port_count[0], port_count[1], port_count[2], port_count[3], port_count[4], port_count[5], miss_count};
    snapshot();
    high = '{port_count[0], port_count[1], port_count[2], port_count[3], port_count[4], port_count[5], miss_count};
    read_counters(first);
    foreach (first[p])
      if (first[p] < low[p] || first[p] > high[p])
        model.fail($sformatf("counter %0d snapshot %0d outside %0d to %0d", p, first[p], low[p], high[p]));
    cycles(200);
    read_counters(second);
    foreach (first[p])
      if (first[p] !== second[p]) model.fail($sformatf("counter register %0d changed without a snapshot", p));
    drain();
    expect_counters("at rest");
    decode_unlisted(32'h51);
    configure(32'hF1);
    decode_back_to_back(32'hF1);
    decode_after_snapshot(32'hF1);
    random_traffic(600, 300);
    cycles(400);
    drain();
    expect_counters("second at rest");
    expect_counters("back to back");
  endtask

  // the last cycle in which disp_ready is high after an IR scan to BIST, counted from the falling
  // tck edge half a tck period after the rising one into Update-IR, while tck is not stretched
  function automatic int last_ready_before_start();
    real fall = tap_update_edge + test_period / 2;
    int ahead = 0;
    while ($realtime + ahead * core_period <= fall + (BIST_START_EDGES - 1.5) * core_period) ahead++;
    return cycle + ahead;
  endfunction

  // the offset from that cycle is swept so that in one request the two loads are the last transfer,
  // and are between select and port as their entries are freed
  task automatic bist_lone_loads();
    int last_transfers = 0;
    string offsets = "";
    for (int offset = -6; offset <= 5; offset++) begin
      drain();
      lone_load[0] = null;
      lone_update = tap_update_cycle;
      lone_offset = offset;
      lone_armed = 1;
      bist_run($sformatf("lone loads at %0d from the last ready cycle", offset));
      if (lone_load[0] != null && lone_load[0].transfer_cycle == ready_before_return) begin
        last_transfers++;
        offsets = {offsets, $sformatf(" %0d", offset)};
      end
    end
    if (last_transfers == 0) model.fail("bench: no lone load was the last transfer before a BIST drain");
    else $display("bist lone loads: last transfer before the drain at offset%s", offsets);
    drain();
  endtask

  task automatic test_bist();
    stim_op load;
    stim_group group;
    int start;
    power_on(1);
    expect_idcode("after power-on");
    expect_idcode_register();
    expect_bypass();
    select_instruction(IR_IDCODE);
    expect_idcode("after IR scan");
    cycles(20);
    bist_run("from idle");

    random_traffic(700, 150);
    cycles(200);
    drain();

    // requested while entries wait for a refill
    group = new_group();
    load = add(group, 0, KIND_LOAD);
    pipe.force_miss(load.dest, 150);
    send(group);
    group = new_group();
    void'(add(group, 0, KIND_ALU, load));
    void'(add(group, 1, KIND_ALU, load));
    void'(add(group, 2, KIND_LOAD_OP, load));
    void'(add(group, 3, KIND_BRANCH, load, load));
    send(group);
    group = new_group();
    void'(add(group, 1, KIND_LOAD, load));
    send(group);
    wait_issued(load);
    cycles(6);
    if (model.drained()) model.fail("bench: queue empty before the BIST request");
    bist_run("with a non-empty queue");
    if (!model.drained()) model.fail("BIST finished with micro-ops still in the queue");

    // requested while every port issues, so that micro-ops are in flight when the queue empties
    rename.mode = MODE_WORKLOAD;
    rename.live_window = 48;
    pipe.miss_rate = 0;
    for (int n = 0; n < 3; n++) begin
      cycles(40 + 3 * n);
      bist_run($sformatf("under full traffic, request %0d", n));
    end
    drain();
    bist_lone_loads();
    bist_done_sweep();

    // trst_n in the middle of a run
    bist_exempt = 1;
    select_instruction(IR_BIST);
    repeat (30) @(negedge tck);
    trst_n = 0;
    start = cycle;
    repeat (2) @(negedge tck);
    trst_n = 1;
    begin
      logic unused;
      tap_clock(0, 0, unused);
    end
    expect_idcode("in the first cycle after trst_n");
    wait_ready(60);
    bist_exempt = 0;
    bist_run("after trst_n");

    // core reset in the middle of a run, which then starts again
    bist_exempt = 1;
    select_instruction(IR_BIST);
    cycles(150);
    pulse_core_reset(20);
    bist_watch();
    bist_poll("after core reset", cycle, $realtime);

    random_traffic(800, 150);
    cycles(300);
    drain();
    expect_counters("after BIST");
  endtask

  // producer X, consumers presented d cycles after X's expected select
  task automatic dispatch_sweep(int kind, int result);
    for (int d = 0; d <= 10; d++) begin
      stim_group group;
      stim_op producer;
      int select;
      group = new_group();
      producer = add(group, 0, kind);
      if (kind == KIND_LOAD && result == RETURN_MISS) pipe.force_miss(producer.dest, 12);
      if (kind == KIND_LOAD && result == RETURN_HIT) pipe.force_hit(producer.dest);
      send(group);
      wait_transfer(producer);
      select = producer.transfer_cycle + 2;
      group = new_group(select + d);
      void'(add(group, 1, KIND_ALU, producer));
      void'(add(group, 2, KIND_LOAD, producer));
      void'(add(group, 3, KIND_LOAD_OP, null, null, producer));
      send(group);
      drain(400);
    end
  endtask

  // loads and ALU chains selected in every cycle of a load's shadow
  task automatic shadow(int result, bit second_miss);
    stim_group group;
    stim_op first;
    stim_op other;
    stim_op chain;
    stim_op dependent_load;
    group = new_group();
    first = add(group, 0, KIND_LOAD);
    other = add(group, 2, KIND_LOAD);
    if (result == RETURN_MISS) pipe.force_miss(first.dest, 20);
    else pipe.force_hit(first.dest);
    if (second_miss) pipe.force_miss(other.dest, 9);
    else pipe.force_hit(other.dest);
    send(group);
    group = new_group();
    dependent_load = add(group, 0, KIND_LOAD, first);
    void'(add(group, 1, KIND_LOAD, first));
    chain = add(group, 2, KIND_ALU, first);
    void'(add(group, 3, KIND_LOAD_OP, first, other));
    send(group);
    if (second_miss) pipe.force_miss(dependent_load.dest, 6);
    group = new_group();
    void'(add(group, 0, KIND_LOAD, first, other));
    void'(add(group, 1, KIND_LOAD, dependent_load));
    chain = add(group, 2, KIND_ALU, chain);
    void'(add(group, 3, KIND_ALU, first, other));
    send(group);
    group = new_group();
    void'(add(group, 0, KIND_LOAD, first));
    void'(add(group, 1, KIND_BRANCH, first, other, dependent_load));
    chain = add(group, 2, KIND_ALU, chain);
    void'(add(group, 3, KIND_LOAD, other));
    send(group);
    group = new_group();
    void'(add(group, 2, KIND_ALU, chain));
    send(group);
    drain(400);
  endtask


  // a dependent load on its port when the miss of its address load is applied
  task automatic miss_under_dependent_load(int pair);
    stim_group group;
    stim_op first;
    stim_op second;
    group = new_group();
    first = add(group, 2 * pair, KIND_LOAD);
    pipe.force_miss(first.dest, 14);
    send(group);
    wait_transfer(first);
    group = new_group(first.transfer_cycle + 5);
    second = add(group, 2 * pair + 1, KIND_LOAD, first);
    send(group);
    group = new_group();
    void'(add(group, 2 * (1 - pair), KIND_ALU, second));
    void'(add(group, 2 * (1 - pair) + 1, KIND_LOAD_OP, second));
    send(group);
    drain(400);
  endtask

  // the op half and a younger reader of the same load tag, both woken by its speculative broadcast
  task automatic load_tag_reader();
    stim_group group;
    stim_op fused;
    stim_op reader;
    int start;
    group = new_group();
    fused = add(group, 1, KIND_LOAD_OP);
    pipe.force_hit(fused.load_tag);
    send(group);
    group = new_group();
    reader = add(group, 1, KIND_ALU);
    reader.tag[0] = fused.load_tag;
    reader.producer[0] = fused;
    reader.reads_load_tag[0] = 1;
    send(group);
    wait_issued(reader);
    drain(400);
    start = fused.transfer_cycle;
    if (reader.transfer_cycle != start + 1) begin
      model.fail("bench: the load tag reader was not presented in the cycle after the load-op");
    end else begin
      macro_op x = model.ops[fused.model_id];
      macro_op y = model.ops[reader.model_id];
      if (x.select_cycle[0] != start + 2 || x.select_cycle[1] != start + 6 || y.select_cycle[0] != start + 7)
        model.fail($sformatf("load half, op half and reader selected in P+%0d, P+%0d and P+%0d, expected P+2, P+6 and P+7",
                             x.select_cycle[0] - start, x.select_cycle[1] - start, y.select_cycle[0] - start));
    end
  endtask

  // a tag reused seven cycles after its last broadcast, with consumers of the new value
  task automatic tag_reuse_at_history_edge();
    stim_group group;
    stim_op old;
    stim_op load;
    stim_op reused;
    int broadcast;
    group = new_group();
    old = add(group, 0, KIND_ALU);
    send(group);
    wait_issued(old);
    broadcast = model.ops[old.model_id].select_cycle[0] + 1;
    group = new_group(broadcast + 7);
    load = add(group, 1, KIND_LOAD);
    pipe.force_miss(load.dest, 30);
    reused = rename.make(2, KIND_ALU, load, null, null, old.dest, broadcast + 7);
    group.ops[2] = reused;
    void'(add(group, 3, KIND_ALU, reused));
    send(group);
    group = new_group(broadcast + 8);
    void'(add(group, 0, KIND_ALU, reused));
    send(group);
    drain(400);
    if (reused.transfer_cycle != broadcast + 7)
      model.fail($sformatf("bench: reused tag presented %0d cycles after its broadcast", reused.transfer_cycle - broadcast));
  endtask

  // a load-op whose own load misses after its op half was selected on the speculative wakeup
  task automatic fused_load_miss();
    stim_group group;
    stim_op first;
    stim_op fused;
    group = new_group();
    first = add(group, 0, KIND_LOAD);
    pipe.force_hit(first.dest);
    send(group);
    wait_transfer(first);
    group = new_group(first.transfer_cycle + 2);
    fused = add(group, 1, KIND_LOAD_OP, first);
    pipe.force_miss(fused.load_tag, 10);
    send(group);
    drain(400);
  endtask

  task automatic test_replay();
    power_on(0);
    miss_under_dependent_load(0);
    miss_under_dependent_load(1);
    load_tag_reader();
    tag_reuse_at_history_edge();
    fused_load_miss();
    dispatch_sweep(KIND_ALU, RETURN_NONE);
    dispatch_sweep(KIND_LOAD, RETURN_HIT);
    dispatch_sweep(KIND_LOAD, RETURN_MISS);
    shadow(RETURN_MISS, 0);
    shadow(RETURN_HIT, 0);
    shadow(RETURN_MISS, 1);
    shadow(RETURN_HIT, 1);

    // pointer-chasing load-ops
    rename.weight = '{0, 0, 0, 1000};
    rename.dependent_rate = 900;
    random_traffic(900, 250);
    cycles(600);
    drain();
    rename.mode = MODE_WORKLOAD;
    rename.live_window = 48;
    rename.lag_min = 6;
    pipe.miss_rate = 100;
    cycles(800);
    drain();
    expect_counters("after replay cases");
  endtask

  task automatic test_idle_wake();
    int offsets[7] = '{0, 1, 2, 3, 4, 5, 6};
    power_on(0);

    // a refill into an empty, idle queue wakes a consumer presented around it
    foreach (offsets[i]) begin
      stim_group group;
      stim_op load;
      int refill;
      group = new_group();
      load = add(group, 2, KIND_LOAD);
      pipe.force_miss(load.dest, 60);
      send(group);
      wait_issued(load);
      cycles(6);
      refill = pipe.refill_cycle_of(load.dest);
      if (refill < cycle + 20) model.fail("bench: refill too early for the idle case");
      group = new_group(refill + offsets[i]);
      void'(add(group, 3, KIND_ALU, load));
      void'(add(group, 0, KIND_LOAD, load));
      void'(add(group, 1, KIND_LOAD_OP, null, null, load));
      send(group);
      drain(400);
    end

    // a reused tag after a long idle period must wait for its new producer
    for (int n = 0; n < 3; n++) begin
      stim_group group;
      stim_op old;
      stim_op load;
      stim_op reused;
      int tag;
      group = new_group();
      old = add(group, n == 1 ? 2 : 0, n == 1 ? KIND_LOAD : KIND_ALU);
      tag = old.dest;
      send(group);
      wait_issued(old);
      cycles(n == 2 ? 600 : 200);
      group = new_group();
      load = add(group, 1, KIND_LOAD);
      pipe.force_miss(load.dest, 40);
      reused = add(group, 2, KIND_ALU, load, null, null, tag);
      void'(add(group, 3, KIND_ALU, reused));
      send(group);
      group = new_group();
      void'(add(group, 0, KIND_LOAD, reused));
      send(group);
      drain(400);
    end

    // one slice drained, then the whole queue
    random_traffic(700, 150);
    rename.lane_enable = 4'b0100;
    cycles(300);
    rename.lane_enable = 4'hF;
    cycles(300);
    drain();
    cycles(100);
    expect_counters("after idle cases");
  endtask


  // oldest first under one broadcast that wakes a full queue
  //   wake 0: the refill of a load that missed, 1: an ALU producer woken by that refill,
  //   2: a load woken by that refill, whose speculative broadcast wakes the queue and then hits
  function automatic stim_op age_op(stim_group group, int lane, stim_op source, int share_loads);
    int pick = rng.below(100);
    int kind = (pick < share_loads) ? KIND_LOAD : KIND_ALU;
    stim_op op;
    if (pick >= 90) kind = (pick >= 95) ? KIND_LOAD_OP : KIND_BRANCH;
    if (source != null && rng.chance(300)) op = add(group, lane, kind, null, source);
    else op = add(group, lane, kind, source);
    return op;
  endfunction

  task automatic wait_sent(int limit);
    int start = cycle;
    while (!rename.idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("bench: directed macro-ops not taken within %0d cycles", limit));
        break;
      end
    end
  endtask

  typedef int id_list[$];

  function automatic id_list order_list(stim_op waiting[$], int cutoff, int port);
    id_list list;
    foreach (waiting[i]) begin
      stim_op op = waiting[i];
      int op_port;
      if (op == null || op.transfer_cycle < 0 || op.transfer_cycle >= cutoff) continue;
      op_port = (op.kind == KIND_LOAD || op.kind == KIND_LOAD_OP) ? 4 + op.lane / 2 : op.lane;
      if (op_port == port) list.push_back(op.model_id);
    end
    return list;
  endfunction

  task automatic age_stress(int wake, int share_loads);
    stim_group group;
    stim_op final_load;
    stim_op middle_load;
    stim_op source;
    stim_op op;
    stim_op waiting[$];
    stim_op middle[$];
    id_list lists[PORTS];
    int release_cycle;
    int held[4];
    bit stalled;

    group = new_group();
    final_load = add(group, 1, KIND_LOAD);
    middle_load = add(group, 2, KIND_LOAD);
    pipe.hold_miss(final_load.dest);
    pipe.hold_miss(middle_load.dest);
    send(group);
    wait_issued(final_load);
    wait_issued(middle_load);
    cycles(8);

    source = final_load;
    if (wake > 0) begin
      group = new_group();
      source = add(group, 3 * (wake - 1), wake == 1 ? KIND_ALU : KIND_LOAD, final_load);
      if (wake == 2) pipe.force_hit(source.dest);
      send(group);
    end

    // ready, middle and final waiters interleaved across the lanes
    for (int n = 0; n < model.entries; n++) begin
      group = new_group();
      for (int l = 0; l < 4; l++) begin
        int role = rng.below(100);
        if (role < 20) continue;
        if (role < 50) void'(age_op(group, l, null, share_loads));
        else if (role < 70) middle.push_back(age_op(group, l, middle_load, share_loads));
        else waiting.push_back(age_op(group, l, source, share_loads));
      end
      send(group);
    end
    wait_sent(40 * model.entries);
    cycles(16);

    // holes left by the ready ones take younger waiters, then the middle refill empties more
    for (int n = 0; n < model.entries / 3; n++) begin
      group = new_group();
      for (int l = 0; l < 4; l++)
        if (rng.chance(800)) waiting.push_back(age_op(group, l, source, share_loads));
      send(group);
    end
    cycles(12);
    release_cycle = cycle + 2;
    foreach (lists[p]) lists[p] = order_list(middle, release_cycle, p);
    pipe.send_refill(middle_load.dest, release_cycle);
    wait_sent(40 * model.entries);
    cycles(40);
    for (int p = 0; p < PORTS; p++) model.check_order({"age order of the middle wake on ", port_name(p)}, lists[p], 0);

    // fill every slice to capacity, the emptiest first, since a full slice stops every lane
    stalled = 0;
    for (int n = 0; n < 4 * model.entries && !stalled; n++) begin
      stim_op first = null;
      int least = model.entries;
      group = new_group();
      foreach (held[l]) begin
        held[l] = model.live_entries(l, cycle, cycle);
        if (held[l] < least) least = held[l];
      end
      for (int l = 0; l < 4; l++)
        if (held[l] == least && held[l] < model.entries) begin
          op = age_op(group, l, source, share_loads);
          if (op == null) break;
          waiting.push_back(op);
          if (first == null) first = op;
        end
      if (first == null) break;
      send(group);
      for (int t = 0; t < 40 && first.transfer_cycle < 0; t++) @(posedge core_clk);
      stalled = first.transfer_cycle < 0;
    end
    cycles(4);
    foreach (held[l]) held[l] = model.live_entries(l, cycle, cycle);
    $display("age wake %0d: slices hold %0d %0d %0d %0d of %0d entries", wake, held[0], held[1], held[2],
             held[3], model.entries);
    if (held[0] < model.entries - 2 && held[1] < model.entries - 2 && held[2] < model.entries - 2 &&
        held[3] < model.entries - 2)
      model.fail("bench: no slice filled before the wake");

    release_cycle = cycle + 2;
    foreach (lists[p]) lists[p] = order_list(waiting, release_cycle, p);
    $display("age wake %0d: %0d %0d %0d %0d %0d %0d micro-ops wait for alu0 to alu3, ld0 and ld1", wake,
             lists[0].size(), lists[1].size(), lists[2].size(), lists[3].size(), lists[4].size(), lists[5].size());
    pipe.send_refill(final_load.dest, release_cycle);
    drain(1000);
    for (int p = 0; p < PORTS; p++) model.check_order({"age order of the final wake on ", port_name(p)}, lists[p], 0);
  endtask

  task automatic test_age();
    power_on(0);
    pipe.miss_rate = 0;
    age_stress(0, 50);
    age_stress(1, 100);
    age_stress(2, 0);
    age_stress(0, 100);
    age_stress(0, 0);
    age_stress(2, 100);
    age_stress(1, 30);

    // and in random traffic
    random_traffic(900, 100);
    cycles(400);
    drain();
    expect_counters("after the age cases");
  endtask

  // scan shift and capture, then back to functional mode
  task automatic scan_episode(int rotations, real skew, bit direct = 0);
    int edges = 0;
    int observed = 0;
    drain();
    @(negedge tck);
    scan_active = 1;
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(skew);
    test_mode = 1;
    if (!direct) begin
      repeat (4) @(negedge tck);
      #(skew / 3);
    end
    scan_en = 1;

    // six lead-in edges, then one group per edge
    for (int pass = 0; pass < 2; pass++) begin
      while (edges < 6 + 6 * rotations) begin
        @(posedge tck);
        edges++;
        @(negedge tck);
        scan_in = 16'(rng.next());
      end
      #(skew / 4);
      $display("scan: %0d rotations after %0d edges, skew %0.1f ns, pass %0d, at %0t", rotations, edges, skew, pass, $time);
      scan_en = 0;
      if (pass == 0) begin
        core_rst_n = 1;
        fabric_rst_n = 1;
      end

      // capture passes two core clock pulses, which leave the core in reset and disp_ready low
      fork
        for (int n = 0; n < 40; n++) begin
          @(negedge core_clk);
          if (pass == 0 && n >= 20 && disp_ready !== 1'b0) begin
            observed++;
            if (observed == 1)
              model.fail($sformatf("disp_ready %b %0d core cycles into capture, after core_rst_n rose in capture", disp_ready, n));
          end
        end
        capture_fabric_wait();
      join
      if (pass == 0) begin
        @(negedge tck);
        #(skew / 2);
        scan_en = 1;
        edges = 0;
      end
    end

    @(negedge tck);
    leave_test_mode();
  endtask

  // Each controller gives its two capture pulses within nine cycles of its own clock after
  // scan_en falls, so a capture waits for 16 fabric cycles as well as 40 core cycles.
  task automatic capture_fabric_wait();
    repeat (16) @(negedge fabric_clk);
  endtask

  // Every scan flop holds pattern data, and the srams are no longer held off once test_mode
  // falls, so both domains are reset by a capture before test mode ends.
  task automatic leave_test_mode();
    @(negedge tck);
    core_rst_n = 0;
    fabric_rst_n = 0;
    scan_in = '0;
    scan_en = 1;
    repeat (12) @(negedge tck);
    scan_en = 0;
    fork
      repeat (40) @(negedge core_clk);
      capture_fabric_wait();
    join
    test_mode = 0;
    cycles(4);
    scan_active = 0;
    cycles(12);
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    release_core_reset();
    wait_ready(60);
    ahb_expect(STATUS, 32'h1);
    ahb_expect(CTRL, 32'hF1);
    expect_enables(32'hF1, "after a scan episode");
    expect_counters("after a scan episode");
  endtask

  // A counter read held on the bus while the core is in reset gets the
  // two-cycle ERROR response again and again, so ahb_hreadyout changes at every
  // edge of the fabric root and the bench can count the capture pulses.
  task automatic capture_pulses(real skew);
    logic previous;
    int changed[$];
    int pulses = 0;
    string seen = "";
    drain();
    @(negedge fabric_clk);
    scan_active = 1;
    core_rst_n = 0;
    repeat (8) @(negedge fabric_clk);

    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = ISSUE_BASE;
    repeat (2) @(negedge fabric_clk);
    previous = ahb_hreadyout;
    for (int n = 0; n < 44; n++) begin
      if (n == 4) begin
        #(skew);
        test_mode = 1;
      end
      @(negedge fabric_clk);
      if (ahb_hresp !== 1'b1) model.fail($sformatf("capture from functional mode: hresp %b, expected ERROR", ahb_hresp));
      if (ahb_hreadyout !== previous) changed.push_back(n);
      previous = ahb_hreadyout;
    end

    // the first run of consecutive changes is the functional clock, every later change a capture pulse
    foreach (changed[i]) begin
      if (i > 0 && (pulses > 0 || changed[i] != changed[i - 1] + 1)) pulses++;
      seen = {seen, $sformatf(" %0d", changed[i])};
    end
    $display("capture: skew %0.1f ns, test_mode raised in cycle 4, fabric response changed in cycles%s", skew, seen);
    if (changed.size() == 0 || changed[0] != 0)
      model.fail("capture from functional mode: the fabric domain did not answer before test_mode rose");
    else if (pulses != 2 || changed[$] != changed[$ - 1] + 1)
      model.fail($sformatf("capture from functional mode, skew %0.1f ns: %0d fabric pulses after the clock stopped, expected 2 in consecutive cycles",
                           skew, pulses));

    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    leave_test_mode();
  endtask

  // the always-on and fabric group is clocked on tck edge 12 and every sixth edge after it, so the
  // bus response may change only after those edges. A counter read held while the core is in reset
  // changes the response at every clock of the slave, which shows an early clock in the RTL.
  task automatic shift_fabric_pulses(int rotations, bit direct);
    logic [1:0] previous;
    int edges = 0;
    int early = 0;
    string seen = "";
    drain();
    @(negedge fabric_clk);
    scan_active = 1;
    core_rst_n = 0;
    repeat (8) @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = ISSUE_BASE;
    repeat (4) @(negedge fabric_clk);

    @(negedge tck);
    test_mode = 1;
    if (!direct) repeat (4) @(negedge tck);
    scan_en = 1;
    previous = {ahb_hreadyout, ahb_hresp};
    while (edges < 6 + 6 * rotations) begin
      @(posedge tck);
      edges++;
      @(negedge tck);
      scan_in = 16'(rng.next());
      if ({ahb_hreadyout, ahb_hresp} !== previous) begin
        seen = {seen, $sformatf(" %0d", edges)};
        if (edges < 12 || edges % 6 != 0) early++;
      end
      previous = {ahb_hreadyout, ahb_hresp};
    end
    scan_en = 0;
    $display("shift with the fabric out of reset, direct %0d: fabric response changed after tck edges%s", direct, seen);
    if (early > 0)
      model.fail($sformatf("shift with the fabric out of reset, direct %0d: fabric response changed after tck edges%s, but the fabric is clocked only on edge 12 and every sixth edge after it",
                           direct, seen));

    @(negedge tck);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    leave_test_mode();
  endtask

  task automatic test_scan_modes();
    real skews[5] = '{0.0, 0.9, 1.7, 0.4, 2.3};
    bit [31:0] values[5] = '{32'h50, 32'hA1, 32'h30, 32'hC0, 32'h61};
    power_on(1);

    // functional mode with tck running at several phases against the functional clocks
    foreach (skews[i]) begin
      test_skew = skews[i];
      random_traffic(700, 150);
      configure(values[i]);
      configure(32'hF1);
      expect_idcode($sformatf("with tck moved by %0.1f ns", skews[i]));
      cycles(120);
      drain();
      expect_counters($sformatf("with tck moved by %0.1f ns", skews[i]));
    end

    // shift, capture, shift, with the functional clocks at several phases to tck
    scan_episode(2, 0.0, 1);
    scan_episode(2, 0.0);
    test_skew = 0.8;
    scan_episode(3, 1.1);
    test_skew = 1.9;
    scan_episode(1, 0.3);
    scan_episode(1, 0.7, 1);
    test_skew = 0.5;
    scan_episode(4, 2.2);
    test_skew = 1.3;
    scan_episode(2, 1.6, 1);

    // capture straight from functional mode
    capture_pulses(0.0);
    capture_pulses(0.9);
    capture_pulses(1.7);

    // shift with the fabric domain running
    shift_fabric_pulses(3, 0);
    shift_fabric_pulses(3, 1);

    // the block works afterwards
    random_traffic(800, 150);
    cycles(400);
    configure(32'hA0);
    cycles(100);
    configure(32'hF1);
    drain();
    expect_counters("after scan");
    expect_idcode("after scan");
  endtask

  // the decode and IDCODE cases of the registers, core_reset and bist runs alone, short enough
  // for a netlist
  task automatic test_decode();
    power_on(1);
    expect_idcode_register();
    random_traffic(700, 150);
    cycles(200);
    drain();
    expect_counters("before the decode cases");
    decode_unlisted(32'h51);
    configure(32'hF1);
    decode_back_to_back(32'hF1);
    decode_after_snapshot(32'hF1);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    repeat (6) @(negedge fabric_clk);
    decode_in_core_reset(32'hF1);
    release_core_reset();
    wait_ready(60);
    expect_counters("after the decode cases");
  endtask

  initial begin
    #0.01;
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "core_reset": test_core_reset();
      "registers": begin
        power_on(0);
        test_counters();
        configure_walk();
        test_fabric_reset();
        configure_walk();
      end
      "scan_modes": test_scan_modes();
      "slices": test_slices();
      "age": test_age();
      "bist": begin
        test_bist();
        test_tap_reset();
      end
      "replay": test_replay();
      "idle_wake": test_idle_wake();
      "decode": test_decode();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #200us;
    $display("ERROR: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
