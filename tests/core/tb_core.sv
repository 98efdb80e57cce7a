`timescale 1ns / 1ps

module tb_core;

  parameter int ENTRIES = 16;
  localparam int LAST_CYCLE = 8000;

  localparam logic [1:0] ALU = 2'd0;
  localparam logic [1:0] LOAD = 2'd2;
  localparam logic [1:0] LOAD_OP = 2'd3;

  localparam logic [1:0] HIT = 2'd1;
  localparam logic [1:0] MISS = 2'd2;
  localparam logic [1:0] REFILL = 2'd3;

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic          rst;
  logic          cfg_ready;
  logic          bist_hold;
  logic          queue_empty;
  logic [3:0]    slice_busy;
  logic          shared_busy;
  logic [3:0]    disp_valid;
  logic          disp_ready;
  logic [7:0]    disp_kind;
  logic [31:0]   disp_src_a;
  logic [31:0]   disp_src_b;
  logic [31:0]   disp_src_c;
  logic [11:0]   disp_src_ready;
  logic [31:0]   disp_dest;
  logic [31:0]   disp_ltag;
  logic [183:0]  disp_payload;
  logic [3:0]    iss_alu_valid;
  logic [7:0]    iss_alu_kind;
  logic [183:0]  iss_alu_payload;
  logic [31:0]   iss_alu_dest;
  logic [31:0]   iss_alu_src_a;
  logic [31:0]   iss_alu_src_b;
  logic [31:0]   iss_alu_src_c;
  logic [31:0]   iss_alu_ltag;
  logic [3:0]    iss_alu_spec;
  logic [15:0]   iss_alu_vec;
  logic [1:0]    iss_ld_valid;
  logic [1:0]    iss_ld_half;
  logic [91:0]   iss_ld_payload;
  logic [15:0]   iss_ld_tag;
  logic [15:0]   iss_ld_src_a;
  logic [15:0]   iss_ld_src_b;
  logic [1:0]    iss_ld_spec;
  logic [7:0]    iss_ld_vec;
  logic [3:0]    lret_kind;
  logic [15:0]   lret_tag;
  logic [1:0]    miss_applied;
  logic [367:0]  bist_rdata;

  // root gates as the top builds them
  logic [3:0] slice_enable;
  logic [3:0] slice_latched;
  logic       shared_enable;
  logic       shared_latched;
  logic [3:0] slice_clk;
  logic       shared_clk;

  assign slice_enable = slice_busy | {4{rst}};
  assign shared_enable = shared_busy | rst | |slice_busy;

  always_latch begin
    if (!clk) begin
      slice_latched = slice_enable;
      shared_latched = shared_enable;
    end
  end

  assign slice_clk = {4{clk}} & slice_latched;
  assign shared_clk = clk & shared_latched;

  iq_core #(.ENTRIES(ENTRIES)) dut (
    .slice_clk       (slice_clk),
    .shared_clk      (shared_clk),
    .aon_clk         (clk),
    .rst             (rst),
    .cfg_ready       (cfg_ready),
    .bist_hold       (bist_hold),
    .queue_empty     (queue_empty),
    .slice_busy      (slice_busy),
    .shared_busy     (shared_busy),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_kind       (disp_kind),
    .disp_src_a      (disp_src_a),
    .disp_src_b      (disp_src_b),
    .disp_src_c      (disp_src_c),
    .disp_src_ready  (disp_src_ready),
    .disp_dest       (disp_dest),
    .disp_ltag       (disp_ltag),
    .disp_payload    (disp_payload),
    .iss_alu_valid   (iss_alu_valid),
    .iss_alu_kind    (iss_alu_kind),
    .iss_alu_payload (iss_alu_payload),
    .iss_alu_dest    (iss_alu_dest),
    .iss_alu_src_a   (iss_alu_src_a),
    .iss_alu_src_b   (iss_alu_src_b),
    .iss_alu_src_c   (iss_alu_src_c),
    .iss_alu_ltag    (iss_alu_ltag),
    .iss_alu_spec    (iss_alu_spec),
    .iss_alu_vec     (iss_alu_vec),
    .iss_ld_valid    (iss_ld_valid),
    .iss_ld_half     (iss_ld_half),
    .iss_ld_payload  (iss_ld_payload),
    .iss_ld_tag      (iss_ld_tag),
    .iss_ld_src_a    (iss_ld_src_a),
    .iss_ld_src_b    (iss_ld_src_b),
    .iss_ld_spec     (iss_ld_spec),
    .iss_ld_vec      (iss_ld_vec),
    .lret_kind       (lret_kind),
    .lret_tag        (lret_tag),
    .miss_applied    (miss_applied),
    .bist_active     (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (5'd0),
    .bist_wdata      (46'd0),
    .bist_rdata      (bist_rdata)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // load pipe: a result four cycles after the port, a refill later on request
  int         refill_delay [256];
  int         refill_channel [256];
  logic [1:0] scheduled_kind [2][LAST_CYCLE + 64];
  logic [7:0] scheduled_tag [2][LAST_CYCLE + 64];
  logic [1:0] driven_kind [2][LAST_CYCLE + 64];

  task automatic schedule(input int channel, input int at, input logic [1:0] kind, input logic [7:0] tag);
    if (scheduled_kind[channel][at] != 2'd0) begin
      fail($sformatf("two returns on channel %0d in cycle %0d", channel, at));
    end
    scheduled_kind[channel][at] = kind;
    scheduled_tag[channel][at] = tag;
  endtask

  function automatic logic discarded(input logic [3:0] vec, input int at);
    logic result = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (vec[2*j] && driven_kind[j][at] == MISS) result = 1'b1;
      if (vec[2*j+1] && at > 0 && driven_kind[j][at-1] == MISS) result = 1'b1;
    end
    return result;
  endfunction

  // issue log, one record per micro-op on a port
  typedef struct {
    int          at;
    int          port;
    logic [7:0]  tag;
    logic [45:0] payload;
    logic [1:0]  kind;
    logic        half;
    logic        spec;
    logic [3:0]  vec;
    logic        dropped;
  } issue_t;

  issue_t issued [$];

  always @(negedge clk) begin
    for (int j = 0; j < 2; j++) begin
      lret_kind[2*j +: 2] <= scheduled_kind[j][cycle];
      lret_tag[8*j +: 8] <= scheduled_tag[j][cycle];
      driven_kind[j][cycle] = scheduled_kind[j][cycle];
    end
  end

  logic       random_returns = 1'b0;
  logic [7:0] refill_tag [$];
  int         refill_earliest [$];

  always @(negedge clk) begin
    logic [1:0] kept_load;
    #1;
    kept_load = 2'b00;
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        if (iss_alu_valid[k]) begin
          issue_t record;
          record.at = cycle;
          record.port = k;
          record.tag = iss_alu_dest[8*k +: 8];
          record.payload = iss_alu_payload[46*k +: 46];
          record.kind = iss_alu_kind[2*k +: 2];
          record.half = 1'b0;
          record.spec = iss_alu_spec[k];
          record.vec = iss_alu_vec[4*k +: 4];
          record.dropped = discarded(record.vec, cycle);
          issued.push_back(record);
          if (record.spec != |record.vec) fail("spec differs from the vector on an ALU port");
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (iss_ld_valid[j]) begin
          issue_t record;
          record.at = cycle;
          record.port = 4 + j;
          record.tag = iss_ld_tag[8*j +: 8];
          record.payload = iss_ld_payload[46*j +: 46];
          record.kind = 2'd0;
          record.half = iss_ld_half[j];
          record.spec = iss_ld_spec[j];
          record.vec = iss_ld_vec[4*j +: 4];
          record.dropped = discarded(record.vec, cycle);
          issued.push_back(record);
          if (!record.dropped) begin
            kept_load[j] = 1'b1;
            if (refill_delay[record.tag] > 0) begin
              schedule(j, cycle + 4, MISS, record.tag);
              schedule(refill_channel[record.tag], cycle + 4 + refill_delay[record.tag], REFILL, record.tag);
              refill_delay[record.tag] = 0;
            end else if (random_returns && $urandom_range(3) == 0) begin
              schedule(j, cycle + 4, MISS, record.tag);
              refill_tag.push_back(record.tag);
              refill_earliest.push_back(cycle + 5 + int'($urandom_range(12)));
            end else begin
              schedule(j, cycle + 4, HIT, record.tag);
            end
          end
        end
      end

      // a refill takes a channel whose load port is idle now, so no hit or miss can land on it
      if (refill_tag.size() > 0 && refill_earliest[0] <= cycle + 4) begin
        for (int j = 0; j < 2; j++) begin
          if (refill_tag.size() > 0 && !kept_load[j] && scheduled_kind[j][cycle + 4] == 2'd0) begin
            schedule(j, cycle + 4, REFILL, refill_tag[0]);
            refill_tag.pop_front();
            refill_earliest.pop_front();
          end
        end
      end
    end
  end

  // dispatch driver
  task automatic step();
    @(negedge clk);
    disp_valid = '0;
  endtask

  task automatic present(input int lane, input logic [1:0] kind, input logic [7:0] src_a, input logic [7:0] src_b,
                         input logic [7:0] src_c, input logic [2:0] ready, input logic [7:0] dest,
                         input logic [7:0] ltag, input logic [29:0] id = 30'h2a5a5a5a);
    if (!disp_ready) fail($sformatf("disp_ready low when lane %0d presents tag %h", lane, dest));
    disp_valid[lane] = 1'b1;
    disp_kind[2*lane +: 2] = kind;
    disp_src_a[8*lane +: 8] = src_a;
    disp_src_b[8*lane +: 8] = src_b;
    disp_src_c[8*lane +: 8] = src_c;
    disp_src_ready[3*lane +: 3] = ready;
    disp_dest[8*lane +: 8] = dest;
    disp_ltag[8*lane +: 8] = ltag;
    disp_payload[46*lane +: 46] = {id, ltag, dest};
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic drain();
    int waited = 0;
    while (!queue_empty && waited < 200) begin
      step();
      waited++;
    end
    settle(2);
    if (!queue_empty) fail("queue did not drain");
    if (slice_busy != 4'b0000 || shared_busy) fail("root gates left open on an empty queue");
  endtask

  // checks on the log
  function automatic int count_kept(input logic [7:0] tag, input int port);
    int n = 0;
    foreach (issued[i]) begin
      if (issued[i].tag == tag && issued[i].port == port && !issued[i].dropped) n++;
    end
    return n;
  endfunction

  task automatic expect_issue(input string name, input int port, input logic [7:0] tag, input int at,
                              input logic spec, input logic [3:0] vec);
    logic found = 1'b0;
    foreach (issued[i]) begin
      if (issued[i].tag == tag && issued[i].port == port && issued[i].at == at) begin
        found = 1'b1;
        if (issued[i].spec != spec || issued[i].vec != vec) begin
          fail($sformatf("%s: tag %h on port %0d has spec %b vec %b, expected %b %b", name, tag, port,
                         issued[i].spec, issued[i].vec, spec, vec));
        end
        if (issued[i].payload[7:0] != tag && issued[i].payload[15:8] != tag) begin
          fail($sformatf("%s: payload %h does not belong to tag %h", name, issued[i].payload, tag));
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: tag %h not on port %0d in cycle %0d", name, tag, port, at));
      foreach (issued[i]) begin
        if (issued[i].tag == tag) begin
          $display("      seen on port %0d in cycle %0d dropped %b", issued[i].port, issued[i].at, issued[i].dropped);
        end
      end
    end
  endtask

  task automatic expect_once(input string name, input int port, input logic [7:0] tag);
    int n = count_kept(tag, port);
    if (n != 1) fail($sformatf("%s: tag %h kept %0d times on port %0d", name, tag, n, port));
  endtask

  // random traffic: rename's view of each tag, and the checks on the result
  localparam int RANDOM_CYCLES = 1000;
  localparam int NEVER = 1 << 30;

  typedef struct {
    logic [1:0] kind;
    int         lane;
    int         source [3];
    logic [7:0] dest;
    logic [7:0] ltag;
  } macro_op_t;

  macro_op_t  macro_ops [$];
  int         owner [256];
  logic [7:0] free_tags [$];
  int         live_ids [$];

  function automatic logic [29:0] random_id(input int n);
    return 30'h10000000 | 30'(n);
  endfunction

  // cycle of the kept issue of a macro-op's load part (load) or op part (op), or NEVER
  function automatic int kept_at(input int id, input logic load);
    int at = NEVER;
    foreach (issued[i]) begin
      if (issued[i].payload[45:16] == random_id(id) && !issued[i].dropped && (issued[i].port >= 4) == load) begin
        at = issued[i].at;
      end
    end
    return at;
  endfunction

  function automatic int kept_count(input int id, input logic load);
    int n = 0;
    foreach (issued[i]) begin
      if (issued[i].payload[45:16] == random_id(id) && !issued[i].dropped && (issued[i].port >= 4) == load) n++;
    end
    return n;
  endfunction

  // cycle of the refill of a load tag after a given cycle, or NEVER
  function automatic int refill_at(input logic [7:0] tag, input int after);
    for (int c = after; c < LAST_CYCLE; c++) begin
      for (int j = 0; j < 2; j++) begin
        if (driven_kind[j][c] == REFILL && scheduled_tag[j][c] == tag) return c;
      end
    end
    return NEVER;
  endfunction

  function automatic logic load_missed(input int at, input int port);
    return driven_kind[port - 4][at + 4] == MISS;
  endfunction

  // first cycle in which a dependent micro-op may be on its port
  function automatic int data_at(input int id);
    macro_op_t op = macro_ops[id];
    int at;
    if (op.kind == ALU || op.kind == 2'd1 || op.kind == LOAD_OP) begin
      at = kept_at(id, 1'b0);
      return at == NEVER ? NEVER : at + 1;
    end
    at = kept_at(id, 1'b1);
    if (at == NEVER || cycle <= at + 4) return NEVER;
    foreach (issued[i]) begin
      if (issued[i].payload[45:16] == random_id(id) && !issued[i].dropped && issued[i].port >= 4) begin
        if (load_missed(at, issued[i].port)) begin
          int refill = refill_at(op.dest, at + 4);
          return refill == NEVER ? NEVER : refill + 4;
        end
      end
    end
    return at + 4;
  endfunction

  // cycle from which rename reports the tag ready: six cycles after its final broadcast
  int data_known [int];

  function automatic int visible_at(input int id);
    int at;
    if (data_known.exists(id)) return data_known[id] + 3;
    at = data_at(id);
    if (at == NEVER) return NEVER;
    data_known[id] = at;
    return at + 3;
  endfunction

  task automatic random_traffic(input int cycles, input int percent);
    int first = macro_ops.size();
    int stalled = 0;
    random_returns = 1'b1;
    if (first == 0) begin
      for (int t = 0; t < 256; t++) begin
        owner[t] = -1;
        if (t != 0) free_tags.push_back(8'(t));
      end
    end
    for (int c = 0; c < cycles; c++) begin
      // free tags six cycles after rename can see them
      for (int n = live_ids.size() - 1; n >= 0; n--) begin
        int vis = visible_at(live_ids[n]);
        if (vis != NEVER && vis + 8 < cycle) begin
          macro_op_t op = macro_ops[live_ids[n]];
          owner[op.dest] = -1;
          free_tags.push_back(op.dest);
          if (op.kind == LOAD_OP) free_tags.push_back(op.ltag);
          live_ids.delete(n);
        end
      end
      if (!disp_ready) stalled++;
      if (disp_ready && free_tags.size() > 8) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (int'($urandom_range(99)) < percent) begin
            macro_op_t op;
            logic [7:0] tag [3];
            logic [2:0] ready;
            int id = macro_ops.size();
            int pick = $urandom_range(19);
            op.kind = pick < 8 ? ALU : pick < 11 ? 2'd1 : pick < 16 ? LOAD : LOAD_OP;
            op.lane = lane;
            op.dest = free_tags.pop_front();
            op.ltag = op.kind == LOAD_OP ? free_tags.pop_front() : 8'h00;
            for (int s = 0; s < 3; s++) begin
              op.source[s] = -1;
              tag[s] = 8'h00;
              ready[s] = 1'b1;
              if (live_ids.size() > 0 && $urandom_range(1) == 0) begin
                op.source[s] = live_ids[$urandom_range(live_ids.size() - 1)];
                tag[s] = macro_ops[op.source[s]].dest;
                ready[s] = visible_at(op.source[s]) <= cycle;
              end
            end
            owner[op.dest] = id;
            macro_ops.push_back(op);
            live_ids.push_back(id);
            present(lane, op.kind, tag[0], tag[1], tag[2], ready, op.dest, op.ltag, random_id(id));
          end
        end
      end
      step();
    end

    begin
      int waited = 0;
      while (!queue_empty && waited < 1000) begin
        step();
        waited++;
      end
      settle(40);
    end
    if (!queue_empty) fail("random traffic did not drain");
    random_returns = 1'b0;

    // tags on the port belong to the payload read for them
    foreach (issued[i]) begin
      if (issued[i].payload[44]) begin
        macro_op_t op = macro_ops[issued[i].payload[43:16]];
        logic [7:0] expected = issued[i].port >= 4 && op.kind == LOAD_OP ? op.ltag : op.dest;
        if (issued[i].payload[15:0] != {op.ltag, op.dest} || issued[i].tag != expected) begin
          fail($sformatf("random %0d: tag %h on port %0d with payload %h", issued[i].payload[43:16], issued[i].tag,
                         issued[i].port, issued[i].payload));
        end
      end
    end

    // every micro-op kept once, never before its sources' data
    foreach (macro_ops[id]) begin
      macro_op_t op = macro_ops[id];
      logic has_load = op.kind == LOAD || op.kind == LOAD_OP;
      logic has_op = op.kind != LOAD;
      int load_kept = kept_at(id, 1'b1);
      int op_kept = kept_at(id, 1'b0);
      if (has_load && kept_count(id, 1'b1) != 1) fail($sformatf("random %0d: load part kept %0d times", id, kept_count(id, 1'b1)));
      if (has_op && kept_count(id, 1'b0) != 1) fail($sformatf("random %0d: op part kept %0d times", id, kept_count(id, 1'b0)));
      if (!has_load && kept_count(id, 1'b1) != 0) fail($sformatf("random %0d: load part where none exists", id));
      if (!has_op && kept_count(id, 1'b0) != 0) fail($sformatf("random %0d: op part where none exists", id));
      for (int s = 0; s < 3; s++) begin
        logic used = s < 2 || op.kind == 2'd1 || op.kind == LOAD_OP;
        if (used && op.source[s] >= 0) begin
          int needed = data_at(op.source[s]);
          int at = (op.kind == LOAD_OP && s < 2) || op.kind == LOAD ? load_kept : op_kept;
          if (at < needed) begin
            fail($sformatf("random %0d: issued in %0d before source %0d has data in %0d", id, at, op.source[s], needed));
            if ($test$plusargs("log")) begin
              $display("      kinds %0d and %0d, tags %h and %h", op.kind, macro_ops[op.source[s]].kind, op.dest, macro_ops[op.source[s]].dest);
              foreach (issued[i]) begin
                if (issued[i].payload[45:16] == random_id(id) || issued[i].payload[45:16] == random_id(op.source[s])) begin
                  $display("      %0d port %0d tag %h vec %b dropped %b", issued[i].at, issued[i].port, issued[i].tag, issued[i].vec, issued[i].dropped);
                end
              end
            end
          end
        end
      end
      if (op.kind == LOAD_OP && op_kept < data_at_load_half(id, load_kept)) begin
        fail($sformatf("random %0d: op half in %0d before its load data", id, op_kept));
      end
    end
    begin
      int misses = 0;
      int dropped = 0;
      int speculative = 0;
      foreach (issued[i]) begin
        if (issued[i].payload[44] && issued[i].dropped) dropped++;
        if (issued[i].payload[44] && issued[i].spec && !issued[i].dropped) speculative++;
      end
      for (int c = 0; c < LAST_CYCLE; c++) begin
        for (int j = 0; j < 2; j++) begin
          if (driven_kind[j][c] == MISS) misses++;
        end
      end
      $display("random traffic at %0d%%: %0d macro-ops over %0d cycles, disp_ready low in %0d; in all %0d misses, %0d speculative kept, %0d discarded at the ports",
               percent, macro_ops.size() - first, cycles, stalled, misses, speculative, dropped);
    end
  endtask

  function automatic int data_at_load_half(input int id, input int load_kept);
    if (load_kept == NEVER) return NEVER;
    foreach (issued[i]) begin
      if (issued[i].payload[45:16] == random_id(id) && !issued[i].dropped && issued[i].port >= 4) begin
        if (load_missed(load_kept, issued[i].port)) begin
          int refill = refill_at(macro_ops[id].ltag, load_kept + 4);
          return refill == NEVER ? NEVER : refill + 4;
        end
      end
    end
    return load_kept + 4;
  endfunction

  int start;

  initial begin
    foreach (refill_delay[i]) begin
      refill_delay[i] = 0;
      refill_channel[i] = 0;
    end
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < LAST_CYCLE + 64; c++) begin
        scheduled_kind[j][c] = 2'd0;
        scheduled_tag[j][c] = 8'd0;
        driven_kind[j][c] = 2'd0;
      end
    end
    rst = 1'b1;
    cfg_ready = 1'b0;
    bist_hold = 1'b0;
    disp_valid = '0;
    disp_kind = '0;
    disp_src_a = '0;
    disp_src_b = '0;
    disp_src_c = '0;
    disp_src_ready = '0;
    disp_dest = '0;
    disp_ltag = '0;
    disp_payload = '0;
    lret_kind = '0;
    lret_tag = '0;
    settle(4);
    rst = 1'b0;
    settle(2);
    cfg_ready = 1'b1;
    settle(2);
    if (!disp_ready) fail("disp_ready low after reset");
    if (!queue_empty) fail("queue not empty after reset");

    // back-to-back ALU chain, five cycles from transfer to port
    start = cycle;
    present(0, ALU, 8'h00, 8'h00, 8'h00, 3'b111, 8'h11, 8'h00);
    step();
    present(0, ALU, 8'h11, 8'h00, 8'h00, 3'b110, 8'h12, 8'h00);
    step();
    present(0, ALU, 8'h12, 8'h00, 8'h00, 3'b110, 8'h13, 8'h00);
    step();
    present(0, ALU, 8'h13, 8'h13, 8'h00, 3'b100, 8'h14, 8'h00);
    step();
    drain();
    expect_issue("chain", 0, 8'h11, start + 5, 1'b0, 4'b0000);
    expect_issue("chain", 0, 8'h12, start + 6, 1'b0, 4'b0000);
    expect_issue("chain", 0, 8'h13, start + 7, 1'b0, 4'b0000);
    expect_issue("chain", 0, 8'h14, start + 8, 1'b0, 4'b0000);

    // load with speculative wakeup and a hit
    start = cycle;
    present(0, LOAD, 8'h00, 8'h00, 8'h00, 3'b111, 8'h20, 8'h00);
    step();
    present(1, ALU, 8'h20, 8'h00, 8'h00, 3'b110, 8'h21, 8'h00);
    step();
    drain();
    expect_issue("hit", 4, 8'h20, start + 5, 1'b0, 4'b0000);
    expect_issue("hit", 1, 8'h21, start + 9, 1'b1, 4'b0001);
    expect_once("hit", 1, 8'h21);

    // miss in the shadow of a load, replay after the refill
    start = cycle;
    refill_delay[8'h30] = 5;
    refill_channel[8'h30] = 1;
    present(0, LOAD, 8'h00, 8'h00, 8'h00, 3'b111, 8'h30, 8'h00);
    step();
    present(1, ALU, 8'h30, 8'h00, 8'h00, 3'b110, 8'h31, 8'h00);
    step();
    present(1, ALU, 8'h31, 8'h00, 8'h00, 3'b110, 8'h32, 8'h00);
    step();
    present(0, LOAD, 8'h31, 8'h00, 8'h00, 3'b110, 8'h33, 8'h00);
    step();
    drain();
    expect_issue("miss", 4, 8'h30, start + 5, 1'b0, 4'b0000);
    expect_issue("miss", 1, 8'h31, start + 9, 1'b1, 4'b0001);
    expect_issue("miss", 1, 8'h32, start + 10, 1'b1, 4'b0010);
    expect_issue("miss", 4, 8'h33, start + 10, 1'b1, 4'b0010);
    expect_issue("miss", 1, 8'h31, start + 18, 1'b0, 4'b0000);
    expect_issue("miss", 1, 8'h32, start + 19, 1'b0, 4'b0000);
    expect_issue("miss", 4, 8'h33, start + 19, 1'b0, 4'b0000);
    expect_once("miss", 4, 8'h30);
    expect_once("miss", 1, 8'h31);
    expect_once("miss", 1, 8'h32);
    expect_once("miss", 4, 8'h33);

    // load-op: load half first, op half on the load's wakeup
    start = cycle;
    refill_delay[8'h50] = 3;
    refill_channel[8'h50] = 0;
    present(2, LOAD_OP, 8'h00, 8'h00, 8'h00, 3'b111, 8'h41, 8'h40);
    present(3, LOAD_OP, 8'h00, 8'h00, 8'h00, 3'b111, 8'h51, 8'h50);
    step();
    present(1, ALU, 8'h41, 8'h51, 8'h00, 3'b100, 8'h42, 8'h00);
    step();
    drain();
    expect_issue("load-op", 5, 8'h40, start + 5, 1'b0, 4'b0000);
    expect_issue("load-op", 5, 8'h50, start + 6, 1'b0, 4'b0000);
    expect_issue("load-op", 2, 8'h41, start + 9, 1'b1, 4'b0100);
    expect_issue("load-op", 3, 8'h51, start + 10, 1'b1, 4'b0100);
    expect_issue("load-op", 3, 8'h51, start + 17, 1'b0, 4'b0000);
    expect_issue("load-op", 1, 8'h42, start + 18, 1'b0, 4'b0000);
    expect_once("load-op", 5, 8'h40);
    expect_once("load-op", 5, 8'h50);
    expect_once("load-op", 2, 8'h41);
    expect_once("load-op", 3, 8'h51);
    foreach (issued[i]) begin
      if (issued[i].port == 5 && (issued[i].tag == 8'h40 || issued[i].tag == 8'h50) && !issued[i].half) begin
        fail("load half of a load-op issued without the half flag");
      end
      if (issued[i].port == 2 && issued[i].tag == 8'h41 && issued[i].kind != 2'd2) begin
        fail("op half issued with the wrong kind");
      end
    end

    // consumers that rename reports not ready, behind an ALU producer
    start = cycle;
    present(0, ALU, 8'h00, 8'h00, 8'h00, 3'b111, 8'h60, 8'h00);
    step();
    for (int d = 1; d <= 9; d++) begin
      present(1, ALU, 8'h60, 8'h00, 8'h00, d == 9 ? 3'b111 : 3'b110, 8'h60 + 8'(d), 8'h00);
      step();
    end
    drain();
    for (int d = 1; d <= 9; d++) begin
      expect_once("history", 1, 8'h60 + 8'(d));
    end

    // consumers behind a load that misses, across its shadow and before the refill
    start = cycle;
    refill_delay[8'h70] = 8;
    refill_channel[8'h70] = 1;
    present(0, LOAD, 8'h00, 8'h00, 8'h00, 3'b111, 8'h70, 8'h00);
    step();
    for (int d = 1; d <= 16; d++) begin
      present(1, ALU, 8'h70, 8'h00, 8'h00, 3'b110, 8'h70 + 8'(d), 8'h00);
      step();
    end
    drain();
    for (int d = 1; d <= 16; d++) begin
      expect_once("history miss", 1, 8'h70 + 8'(d));
    end
    foreach (issued[i]) begin
      if (issued[i].tag > 8'h70 && issued[i].tag <= 8'h80 && issued[i].port == 1 && !issued[i].dropped
          && issued[i].at < start + 9 + 8 + 4) begin
        fail($sformatf("consumer %h kept before the refill", issued[i].tag));
      end
    end

    // a speculative load half whose address source misses waits for the refill
    start = cycle;
    refill_delay[8'hc0] = 6;
    refill_channel[8'hc0] = 0;
    present(0, LOAD, 8'h00, 8'h00, 8'h00, 3'b111, 8'hc0, 8'h00);
    step();
    present(1, LOAD_OP, 8'hc0, 8'h00, 8'h00, 3'b110, 8'hc2, 8'hc1);
    step();
    drain();
    expect_issue("load half", 4, 8'hc1, start + 9, 1'b1, 4'b0001);
    expect_issue("load half", 4, 8'hc1, start + 19, 1'b0, 4'b0000);
    expect_issue("load half", 1, 8'hc2, start + 23, 1'b1, 4'b0001);
    expect_once("load half", 4, 8'hc1);
    expect_once("load half", 1, 8'hc2);

    // a refill that arrives on an empty queue is still recorded for late consumers
    refill_delay[8'hd0] = 20;
    refill_channel[8'hd0] = 1;
    present(0, LOAD, 8'h00, 8'h00, 8'h00, 3'b111, 8'hd0, 8'h00);
    step();
    drain();
    while (scheduled_kind[1][cycle] != REFILL) step();
    if (!queue_empty || shared_busy) fail("queue not idle before the refill");
    step();
    step();
    present(2, ALU, 8'hd0, 8'h00, 8'h00, 3'b110, 8'hd1, 8'h00);
    step();
    drain();
    expect_once("idle refill", 2, 8'hd1);

    // a memory BIST request holds dispatch off
    bist_hold = 1'b1;
    step();
    step();
    if (disp_ready) fail("disp_ready high under a BIST request");
    bist_hold = 1'b0;
    step();
    step();
    if (!disp_ready) fail("disp_ready low after the BIST request");

    // full slice: disp_ready drops, entries issue oldest first after the wakeup
    begin
      automatic int accepted = 0;
      automatic int first_drop = -1;
      start = cycle;
      for (int n = 0; n < 40; n++) begin
        if (disp_ready) begin
          present(3, ALU, 8'h9f, 8'h00, 8'h00, 3'b110, 8'ha0 + 8'(accepted), 8'h00);
          accepted++;
        end else if (first_drop < 0) begin
          first_drop = accepted;
        end
        if (accepted <= ENTRIES - 3 && !disp_ready) fail($sformatf("disp_ready low with %0d live entries", accepted));
        step();
      end
      if (accepted > ENTRIES) fail($sformatf("%0d macro-ops accepted by a slice of %0d", accepted, ENTRIES));
      $display("full slice: %0d accepted, disp_ready first low at %0d", accepted, first_drop);
      schedule(0, cycle + 1, REFILL, 8'h9f);
      settle(3);
      start = cycle;
      drain();
      begin
        automatic int next = 0;
        foreach (issued[i]) begin
          if (issued[i].port == 3 && issued[i].tag >= 8'ha0 && issued[i].tag < 8'ha0 + 8'(accepted)) begin
            if (issued[i].tag != 8'ha0 + 8'(next)) fail($sformatf("tag %h issued out of age order", issued[i].tag));
            next++;
          end
        end
        if (next != accepted) fail($sformatf("%0d of %0d issued after the wakeup", next, accepted));
      end
      if (!disp_ready) fail("disp_ready low after the slice drained");
    end

    // random traffic on all lanes with random hits, misses and refills
    random_traffic(RANDOM_CYCLES, 60);
    random_traffic(RANDOM_CYCLES, 100);

    if ($test$plusargs("log")) begin
      foreach (issued[i]) begin
        $display("%5d port %0d tag %h kind %0d half %b spec %b vec %b dropped %b", issued[i].at, issued[i].port,
                 issued[i].tag, issued[i].kind, issued[i].half, issued[i].spec, issued[i].vec, issued[i].dropped);
      end
    end
    $display("%0d issue records, %0d cycles", issued.size(), cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "core unit test failed");
    end
    $finish;
  end

  initial begin
    #(10 * LAST_CYCLE);
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $fatal(1, "core unit test timed out");
  end

endmodule
