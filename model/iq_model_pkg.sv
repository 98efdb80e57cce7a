package iq_model_pkg;

  localparam int KIND_ALU = 0;
  localparam int KIND_BRANCH = 1;
  localparam int KIND_LOAD = 2;
  localparam int KIND_LOAD_OP = 3;

  localparam int RETURN_NONE = 0;
  localparam int RETURN_HIT = 1;
  localparam int RETURN_MISS = 2;
  localparam int RETURN_REFILL = 3;

  // source 3 is the load tag that the op half of a load-op waits for
  localparam int SOURCE_LOAD_TAG = 3;

  localparam int PORTS = 6;

  class wakeup_record;
    int cycle;
    int loads[$];
  endclass

  class load_instance;
    int macro_id;
    int channel;
    int port_cycle;
    int message_cycle;
    int result;
    int refill_cycle;
  endclass

  class macro_op;
    int id;
    int lane;
    int kind;
    int cycle;
    int tag[3];
    int producer[3];
    bit producer_load_tag[3];
    bit ready[3];
    int dest;
    int load_tag;
    logic [45:0] payload;
    bit done[2];
    int select_cycle[2];
    int first_select[2];
    int wait_until[2];
    int copies[2];
    int free_cycle;
    bit flushed;
    wakeup_record dest_records[$];
    wakeup_record load_tag_records[$];
  endclass

  function automatic int micro_op_count(int kind);
    return (kind == KIND_LOAD_OP) ? 2 : 1;
  endfunction

  function automatic bit [3:0] source_mask(int kind, int micro);
    case (kind)
      KIND_BRANCH: return 4'b0111;
      KIND_LOAD_OP: return (micro == 0) ? 4'b0011 : 4'b1100;
      default: return 4'b0011;
    endcase
  endfunction

  // sources that rename reports through disp_src_ready
  function automatic bit [2:0] used_sources(int kind);
    return (kind == KIND_BRANCH || kind == KIND_LOAD_OP) ? 3'b111 : 3'b011;
  endfunction

  function automatic string port_name(int port);
    if (port < 4) return $sformatf("alu%0d", port);
    return $sformatf("ld%0d", port - 4);
  endfunction

  // registers and TAP

  localparam bit [31:0] IDCODE_VALUE = 32'h20A5_1001;

  localparam bit [9:0] CTRL_WORD = 10'h000;
  localparam bit [9:0] STATUS_WORD = 10'h001;
  localparam bit [9:0] SNAPSHOT_WORD = 10'h002;
  localparam bit [9:0] FIRST_COUNTER_WORD = 10'h004;
  localparam bit [9:0] LAST_COUNTER_WORD = 10'h00A;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_WAIT = 1;
  localparam int RESPONSE_ERROR = 2;

  function automatic bit register_listed(bit [9:0] word);
    return word == CTRL_WORD || word == STATUS_WORD || word == SNAPSHOT_WORD ||
           (word >= FIRST_COUNTER_WORD && word <= LAST_COUNTER_WORD);
  endfunction

  // RESPONSE_WAIT is OKAY after at least one wait state (a SNAPSHOT write)
  function automatic int register_response(bit [9:0] word, bit write, bit core_ready);
    bit needs_core;
    if (!register_listed(word)) return RESPONSE_ERROR;
    needs_core = write ? (word == SNAPSHOT_WORD) : (word >= FIRST_COUNTER_WORD);
    if (needs_core && !core_ready) return RESPONSE_ERROR;
    return (needs_core && write) ? RESPONSE_WAIT : RESPONSE_OKAY;
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESPONSE_OKAY: return "OKAY with no wait state";
      RESPONSE_WAIT: return "OKAY after wait states";
      default: return "the two-cycle ERROR";
    endcase
  endfunction

  class iq_model;
    int entries = 16;
    int cycle;
    int errors;
    int checks;
    int discarded;
    int speculative;
    int select_checks;
    int latency_checked;

    macro_op ops[$];
    load_instance loads[$];
    int pending[$];
    int slice_ops[4][$];
    int transfer_checks[$];
    int latency_checks[$];
    int owner[256];
    bit owner_is_load_tag[256];

    int observed_id[PORTS];
    int observed_micro[PORTS];
    bit miss_cycle[int];
    bit ready_log[int];
    bit exempt_log[int];

    function new();
      foreach (owner[i]) owner[i] = -1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void begin_cycle(int now);
      cycle = now;
      foreach (observed_id[p]) begin
        observed_id[p] = -1;
        observed_micro[p] = 0;
      end
    endfunction

    function void reset();
      foreach (pending[i]) ops[pending[i]].flushed = 1;
      pending.delete();
      foreach (slice_ops[s]) slice_ops[s].delete();
      transfer_checks.delete();
      latency_checks.delete();
      foreach (owner[i]) owner[i] = -1;
      miss_cycle.delete();
      ready_log.delete();
      exempt_log.delete();
    endfunction

    function bit fully_done(macro_op op);
      return op.done[0] && (micro_op_count(op.kind) == 1 || op.done[1]);
    endfunction

    function bit is_done(int id);
      return fully_done(ops[id]);
    endfunction

    function bit drained();
      return pending.size() == 0;
    endfunction

    function int port_of(macro_op op, int micro);
      if (micro == 1 || op.kind == KIND_ALU || op.kind == KIND_BRANCH) return op.lane;
      return 4 + op.lane / 2;
    endfunction

    // dispatch

    function int transfer(int lane, int kind, int tag[3], int producer[3], bit ready[3],
                          int dest, int load_tag, logic [45:0] payload, bit load_tag_source[3]);
      macro_op op = new();
      op.id = ops.size();
      op.lane = lane;
      op.kind = kind;
      op.cycle = cycle;
      op.tag = tag;
      op.producer = producer;
      op.producer_load_tag = load_tag_source;
      op.dest = dest;
      op.load_tag = load_tag;
      op.payload = payload;
      op.free_cycle = -1;
      for (int s = 0; s < 3; s++) op.ready[s] = ready[s] || !used_sources(kind)[s];
      for (int u = 0; u < 2; u++) begin
        op.select_cycle[u] = -1;
        op.first_select[u] = -1;
        op.wait_until[u] = 0;
      end
      claim_tag(op, dest, 0);
      if (kind == KIND_LOAD_OP) claim_tag(op, load_tag, 1);
      ops.push_back(op);
      pending.push_back(op.id);
      slice_ops[lane].push_back(op.id);
      transfer_checks.push_back(op.id);
      latency_checks.push_back(op.id);
      return op.id;
    endfunction

    function void claim_tag(macro_op op, int tag, bit is_load_tag);
      if (owner[tag] >= 0 && !fully_done(ops[owner[tag]]))
        fail($sformatf("bench: tag %0d given to macro-op %0d while macro-op %0d still uses it",
                       tag, op.id, owner[tag]));
      owner[tag] = op.id;
      owner_is_load_tag[tag] = is_load_tag;
    endfunction

    // wakeup rules

    function bit source_state(macro_op op, int source, int select, output int deps[$]);
      int best = 1000;
      bit found = 0;
      wakeup_record records[$];
      deps.delete();
      if (source < 3 && op.ready[source]) return 1;
      if (source == SOURCE_LOAD_TAG) records = op.load_tag_records;
      else if (op.producer[source] >= 0 && op.producer_load_tag[source])
        records = ops[op.producer[source]].load_tag_records;
      else if (op.producer[source] >= 0) records = ops[op.producer[source]].dest_records;
      else return 0;
      foreach (records[i]) begin
        wakeup_record record = records[i];
        bit valid = 1;
        int kept[$];
        if (record.cycle > select) continue;
        foreach (record.loads[j]) begin
          load_instance load = loads[record.loads[j]];
          int applied = load.message_cycle + 1;
          if (load.result == RETURN_MISS && applied <= select) valid = 0;
          else if (applied > select) kept.push_back(record.loads[j]);
        end
        if (valid && kept.size() < best) begin
          best = kept.size();
          deps = kept;
          found = 1;
        end
      end
      return found;
    endfunction

    function bit micro_state(macro_op op, int micro, int select, output int deps[$]);
      bit [3:0] mask = source_mask(op.kind, micro);
      deps.delete();
      for (int s = 0; s < 4; s++) begin
        int part[$];
        if (!mask[s]) continue;
        if (!source_state(op, s, select, part)) return 0;
        foreach (part[i]) begin
          bit seen = 0;
          foreach (deps[j]) if (deps[j] == part[i]) seen = 1;
          if (!seen) deps.push_back(part[i]);
        end
      end
      return 1;
    endfunction

    function bit depends_on_miss(int deps[$]);
      foreach (deps[i]) if (loads[deps[i]].result == RETURN_MISS) return 1;
      return 0;
    endfunction

    function string describe_sources(macro_op op, int micro, int select);
      string text = "";
      bit [3:0] mask = source_mask(op.kind, micro);
      for (int s = 0; s < 4; s++) begin
        int deps[$];
        int tag;
        int producer;
        if (!mask[s]) continue;
        tag = (s == SOURCE_LOAD_TAG) ? op.load_tag : op.tag[s];
        producer = (s == SOURCE_LOAD_TAG) ? op.id : op.producer[s];
        text = {text, $sformatf(" src%0d tag %0d producer %0d %s", s, tag, producer,
                                source_state(op, s, select, deps) ? "ready" : "not ready")};
      end
      return text;
    endfunction

    // issue ports

    function int observe_alu(int port, int kind, logic [45:0] payload, int dest, int src_a,
                             int src_b, int src_c, int load_tag, bit spec, int vec, int discard);
      macro_op op;
      int micro;
      checks++;
      if (owner[dest] < 0 || owner_is_load_tag[dest]) begin
        fail($sformatf("alu%0d: micro-op with dest %0d matches no macro-op in the queue", port, dest));
        return -1;
      end
      op = ops[owner[dest]];
      micro = (kind == 2) ? 1 : 0;
      if (op.kind == KIND_LOAD || (op.kind == KIND_LOAD_OP) != (kind == 2) ||
          (op.kind != KIND_LOAD_OP && kind != op.kind)) begin
        fail($sformatf("alu%0d: kind %0d for macro-op %0d of kind %0d", port, kind, op.id, op.kind));
        return -1;
      end
      if (op.lane != port)
        fail($sformatf("alu%0d: macro-op %0d of lane %0d on the wrong port", port, op.id, op.lane));
      if (payload !== op.payload || src_a != op.tag[0] || src_b != op.tag[1] ||
          ((kind == KIND_BRANCH || micro == 1) && src_c != op.tag[2]) ||
          (micro == 1 && load_tag != op.load_tag))
        fail($sformatf("alu%0d: fields of macro-op %0d differ: payload %h/%h a %0d/%0d b %0d/%0d c %0d/%0d ltag %0d/%0d",
                       port, op.id, payload, op.payload, src_a, op.tag[0], src_b, op.tag[1],
                       src_c, op.tag[2], load_tag, op.load_tag));
      return issue(op, micro, port, spec, vec, discard);
    endfunction

    function int observe_load(int port, bit half, logic [45:0] payload, int tag, int src_a,
                              int src_b, bit spec, int vec, int discard);
      macro_op op;
      checks++;
      if (owner[tag] < 0 || owner_is_load_tag[tag] != half) begin
        fail($sformatf("ld%0d: micro-op with tag %0d half %0d matches no macro-op in the queue",
                       port, tag, half));
        return -1;
      end
      op = ops[owner[tag]];
      if (op.kind != (half ? KIND_LOAD_OP : KIND_LOAD)) begin
        fail($sformatf("ld%0d: macro-op %0d of kind %0d on a load port", port, op.id, op.kind));
        return -1;
      end
      if (op.lane / 2 != port)
        fail($sformatf("ld%0d: macro-op %0d of lane %0d on the wrong port", port, op.id, op.lane));
      if (payload !== op.payload || src_a != op.tag[0] || src_b != op.tag[1])
        fail($sformatf("ld%0d: fields of macro-op %0d differ: payload %h/%h a %0d/%0d b %0d/%0d",
                       port, op.id, payload, op.payload, src_a, op.tag[0], src_b, op.tag[1]));
      return issue(op, 0, 4 + port, spec, vec, discard);
    endfunction

    // discard is the cycle in which the miss that discards this copy is applied, or -1
    function int issue(macro_op op, int micro, int port, bit spec, int vec, int discard);
      int select = cycle - 3;
      int deps[$];
      int expected = 0;
      int load_id = -1;
      wakeup_record record;
      observed_id[port] = op.id;
      observed_micro[port] = micro;
      if (op.first_select[micro] < 0) op.first_select[micro] = select;
      if (spec != (vec != 0))
        fail($sformatf("%s: spec %0d does not match vec %b", port_name(port), spec, vec[3:0]));
      if (select < op.cycle + 2)
        fail($sformatf("%s: macro-op %0d selected in %0d, before its entry was written (transfer %0d)",
                       port_name(port), op.id, select, op.cycle));
      if (discard >= 0) begin
        discarded++;
        op.copies[micro]++;
        if (op.done[micro])
          fail($sformatf("%s: discarded copy of macro-op %0d micro-op %0d, which had already issued",
                         port_name(port), op.id, micro));
        if (op.wait_until[micro] < discard) op.wait_until[micro] = discard;
        return -1;
      end
      if (op.done[micro]) begin
        fail($sformatf("%s: macro-op %0d micro-op %0d issued a second time", port_name(port), op.id, micro));
        return -1;
      end
      if (select < op.wait_until[micro])
        fail($sformatf("%s: macro-op %0d selected in %0d, before the miss that discarded it was applied in %0d",
                       port_name(port), op.id, select, op.wait_until[micro]));
      if (!micro_state(op, micro, select, deps))
        fail($sformatf("%s: macro-op %0d micro-op %0d selected in %0d before its sources were woken:%s",
                       port_name(port), op.id, micro, select, describe_sources(op, micro, select)));
      foreach (deps[i]) begin
        load_instance load = loads[deps[i]];
        int message = load.message_cycle;
        if (load.result == RETURN_MISS && message <= cycle - 2)
          fail($sformatf("%s: macro-op %0d left the port in the shadow of the load miss applied in %0d",
                         port_name(port), op.id, message + 1));
        else if (load.result == RETURN_MISS)
          fail($sformatf("%s: macro-op %0d depends on the missed load of ld%0d and was not flagged for discard",
                         port_name(port), op.id, load.channel));
        if (message == cycle) expected |= 1 << (2 * load.channel);
        else if (message == cycle - 1) expected |= 1 << (2 * load.channel + 1);
        else if (message > cycle) fail("model: load result after a dependent reached its port");
      end
      if (vec != expected)
        fail($sformatf("%s: macro-op %0d vec %b, expected %b", port_name(port), op.id, vec[3:0], expected[3:0]));
      if (vec != 0) speculative++;
      op.done[micro] = 1;
      op.select_cycle[micro] = select;
      record = new();
      if (port < 4) begin
        record.cycle = select + 1;
        record.loads = deps;
        op.dest_records.push_back(record);
      end else begin
        load_instance load = new();
        load.macro_id = op.id;
        load.channel = port - 4;
        load.port_cycle = cycle;
        load.message_cycle = cycle + 4;
        load.result = RETURN_NONE;
        load.refill_cycle = -1;
        load_id = loads.size();
        loads.push_back(load);
        record.cycle = select + 4;
        record.loads = deps;
        record.loads.push_back(load_id);
        if (op.kind == KIND_LOAD_OP) op.load_tag_records.push_back(record);
        else op.dest_records.push_back(record);
      end
      if (op.kind != KIND_LOAD_OP || micro == 1) begin
        int free = select + 1;
        foreach (deps[i]) if (loads[deps[i]].message_cycle + 1 > free) free = loads[deps[i]].message_cycle + 1;
        op.free_cycle = free;
      end
      if (fully_done(op))
        foreach (pending[i])
          if (pending[i] == op.id) begin
            pending.delete(i);
            break;
          end
      return load_id;
    endfunction

    // load pipe

    function void set_load_result(int load_id, int result);
      loads[load_id].result = result;
    endfunction

    function void note_message(int channel, int kind);
      if (kind == RETURN_MISS) miss_cycle[cycle] = 1;
    endfunction

    function void refill(int load_id);
      load_instance load = loads[load_id];
      macro_op op = ops[load.macro_id];
      wakeup_record record = new();
      if (load.result != RETURN_MISS || load.refill_cycle >= 0)
        fail($sformatf("bench: refill for load %0d, which did not miss or was refilled", load_id));
      load.refill_cycle = cycle;
      if (op.flushed) return;
      record.cycle = cycle + 1;
      if (op.kind == KIND_LOAD_OP) op.load_tag_records.push_back(record);
      else op.dest_records.push_back(record);
    endfunction

    // select checks, run when the grants of cycle - 3 have reached the ports

    function void check_selects();
      int select = cycle - 3;
      int oldest[PORTS];
      foreach (oldest[p]) oldest[p] = -1;
      foreach (pending[i]) begin
        macro_op op = ops[pending[i]];
        if (op.cycle + 2 > select) continue;
        for (int u = 0; u < micro_op_count(op.kind); u++) begin
          int deps[$];
          int port;
          if (op.done[u] && op.select_cycle[u] < select) continue;
          if (op.wait_until[u] > select) continue;
          if (!micro_state(op, u, select, deps)) continue;
          if (depends_on_miss(deps)) continue;
          port = port_of(op, u);
          if (oldest[port] < 0) oldest[port] = op.id;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        int granted = observed_id[p];
        if (oldest[p] >= 0) select_checks++;
        if (granted >= 0 && oldest[p] >= 0 && oldest[p] < granted)
          fail($sformatf("%s: macro-op %0d granted in %0d while older macro-op %0d was ready",
                         port_name(p), granted, select, oldest[p]));
        if (granted < 0 && oldest[p] >= 0 && !miss_cycle.exists(select) && !miss_cycle.exists(select + 1))
          fail($sformatf("%s: idle in %0d while macro-op %0d was ready in select cycle %0d",
                         port_name(p), cycle, oldest[p], select));
      end
      check_latency(select);
    endfunction

    // a first micro-op ready at P+2 with no older micro-op for its port must be on the port by P+6
    function void check_latency(int select);
      while (latency_checks.size() > 0 && ops[latency_checks[0]].cycle + 3 <= select) begin
        macro_op op = ops[latency_checks.pop_front()];
        int start = op.cycle + 2;
        int port = port_of(op, 0);
        int deps[$];
        bit quiet = 1;
        if (op.flushed || op.cycle + 3 != select) continue;
        for (int g = start; g <= start + 1; g++) begin
          if (!micro_state(op, 0, g, deps) || deps.size() != 0) quiet = 0;
        end
        for (int c = start; c <= start + 2; c++) if (miss_cycle.exists(c)) quiet = 0;
        for (int s = 0; s < 4; s++) begin
          if (port < 4 && s != port) continue;
          if (port >= 4 && s / 2 != port - 4) continue;
          for (int i = 0; i < slice_ops[s].size(); i++) begin
            macro_op other = ops[slice_ops[s][i]];
            if (other.id >= op.id || other.flushed) continue;
            for (int u = 0; u < micro_op_count(other.kind); u++)
              if (port_of(other, u) == port && !(other.done[u] && other.select_cycle[u] < start)) quiet = 0;
          end
        end
        if (!quiet) continue;
        latency_checked++;
        if (op.first_select[0] < 0 || op.first_select[0] > op.cycle + 3)
          fail($sformatf("%s: macro-op %0d transferred in %0d is not on its port within six cycles, with no older micro-op for the port",
                         port_name(port), op.id, op.cycle));
      end
    endfunction

    // dispatch checks, run three cycles late so that every free is known

    function int live_entries(int slice, int upto, int freed_by);
      int count = 0;
      for (int i = 0; i < slice_ops[slice].size(); i++) begin
        macro_op op = ops[slice_ops[slice][i]];
        if (op.flushed || op.cycle > upto) continue;
        if (op.free_cycle >= 0 && op.free_cycle <= freed_by) continue;
        count++;
      end
      return count;
    endfunction

    function void note_ready(bit ready, bit exempt);
      ready_log[cycle] = ready;
      exempt_log[cycle] = exempt;
    endfunction

    function void check_dispatch();
      int now = cycle - 3;
      while (transfer_checks.size() > 0 && ops[transfer_checks[0]].cycle <= now) begin
        macro_op op = ops[transfer_checks.pop_front()];
        int live;
        if (op.flushed) continue;
        live = live_entries(op.lane, op.cycle, op.cycle);
        if (live > entries)
          fail($sformatf("macro-op %0d accepted in %0d into slice %0d, which then held %0d entries",
                         op.id, op.cycle, op.lane, live));
      end
      if (ready_log.exists(now) && !exempt_log[now] && !ready_log[now]) begin
        bit room = 1;
        for (int s = 0; s < 4; s++)
          if (live_entries(s, now - 1, now - 3) > entries - 3) room = 0;
        if (room)
          fail($sformatf("disp_ready low in %0d with every slice at or below %0d live entries",
                         now, entries - 3));
      end
      if (ready_log.exists(now - 8)) begin
        ready_log.delete(now - 8);
        exempt_log.delete(now - 8);
      end
      if (miss_cycle.exists(now - 16)) miss_cycle.delete(now - 16);
      for (int s = 0; s < 4; s++)
        while (slice_ops[s].size() > 0) begin
          macro_op first = ops[slice_ops[s][0]];
          if (!(first.flushed || (first.free_cycle >= 0 && first.free_cycle < cycle - 16))) break;
          void'(slice_ops[s].pop_front());
        end
    endfunction

    // views for the rename side of the bench

    function bit final_value(int id, bit is_load_tag, output int broadcast, output int resolved);
      wakeup_record records[$];
      macro_op op = ops[id];
      records = is_load_tag ? op.load_tag_records : op.dest_records;
      foreach (records[i]) begin
        bit final_record = 1;
        int last = records[i].cycle;
        foreach (records[i].loads[j]) begin
          load_instance load = loads[records[i].loads[j]];
          if (load.result != RETURN_HIT) final_record = 0;
          else if (load.message_cycle + 1 > last) last = load.message_cycle + 1;
        end
        if (final_record) begin
          broadcast = records[i].cycle;
          resolved = last;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit references(int tag);
      foreach (pending[i]) begin
        macro_op op = ops[pending[i]];
        bit [2:0] used = used_sources(op.kind);
        for (int s = 0; s < 3; s++) if (used[s] && op.tag[s] == tag) return 1;
      end
      return 0;
    endfunction

    // exact age order: the select cycles of the listed micro-ops, oldest first, must rise
    function void check_order(string what, int ids[$], int micro);
      int last = -1;
      int last_id = -1;
      foreach (ids[i]) begin
        macro_op op = ops[ids[i]];
        int select = op.select_cycle[micro];
        if (!op.done[micro]) begin
          fail($sformatf("%s: macro-op %0d never issued", what, op.id));
          continue;
        end
        if (select <= last)
          fail($sformatf("%s: macro-op %0d selected in %0d, not after older macro-op %0d selected in %0d",
                         what, op.id, select, last_id, last));
        last = select;
        last_id = op.id;
      end
    endfunction

    function void report_pending();
      int shown = 0;
      foreach (pending[i]) begin
        macro_op op = ops[pending[i]];
        if (shown++ >= 8) break;
        for (int u = 0; u < micro_op_count(op.kind); u++)
          if (!op.done[u])
            fail($sformatf("macro-op %0d (kind %0d, lane %0d, transfer %0d) micro-op %0d never issued, %0d discarded copies:%s",
                           op.id, op.kind, op.lane, op.cycle, u, op.copies[u],
                           describe_sources(op, u, cycle)));
      end
    endfunction

  endclass

endpackage
