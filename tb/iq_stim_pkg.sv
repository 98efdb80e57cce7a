package iq_stim_pkg;

  import iq_model_pkg::*;

  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_WORKLOAD = 2;

  // tags below this are architectural values that are always ready
  localparam int FIRST_RENAMED_TAG = 32;

  class prng;
    bit [31:0] state;

    function new(int seed);
      state = 32'h6A09E667 ^ (seed * 32'h9E3779B9);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [45:0] payload();
      bit [31:0] high = next();
      bit [31:0] low = next();
      return {high[13:0], low};
    endfunction
  endclass

  class stim_op;
    int lane;
    int kind;
    int tag[3];
    stim_op producer[3];
    bit reads_load_tag[3];
    bit noise_ready[3];
    int dest;
    int load_tag;
    logic [45:0] payload;
    int lag;
    int model_id = -1;
    int transfer_cycle = -1;
  endclass

  // one transfer of a back-to-back AHB sequence
  class bus_access;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit check_data;
  endclass

  class stim_group;
    stim_op ops[4];
    int not_before;
  endclass

  class rename_model;
    iq_model model;
    prng rng;

    int mode;
    int valid_rate = 700;
    int dependent_rate = 600;
    int lag_min = 6;
    int lag_max = 6;
    int live_window = 16;
    int weight[4] = '{300, 150, 250, 300};
    bit [3:0] lane_enable = 4'hF;
    bit fused_forced;
    bit steer_by_enable = 1;
    int withdrawn;

    int free_tags[$];
    int live[$];
    stim_op producer_of[256];
    stim_op retiring[$];
    stim_op chain[4][8];
    int chain_index[4];

    stim_group directed[$];
    stim_op group[4];
    bit presenting;
    int transfers;

    function new(iq_model model, prng rng);
      this.model = model;
      this.rng = rng;
      reset();
    endfunction

    function void reset();
      int order[$];
      free_tags.delete();
      live.delete();
      retiring.delete();
      directed.delete();
      foreach (producer_of[i]) producer_of[i] = null;
      foreach (chain[l, c]) chain[l][c] = null;
      foreach (chain_index[l]) chain_index[l] = 0;
      foreach (group[l]) group[l] = null;
      presenting = 0;
      for (int t = FIRST_RENAMED_TAG; t < 256; t++) order.push_back(t);
      while (order.size() > 0) begin
        int pick = rng.below(order.size());
        free_tags.push_back(order[pick]);
        order.delete(pick);
      end
    endfunction

    function bit idle();
      return !presenting && directed.size() == 0;
    endfunction

    // tags

    function bit visible(stim_op producer, bit is_load_tag, int now);
      int broadcast;
      int resolved;
      if (producer == null) return 1;
      if (producer.model_id < 0) return 0;
      if (!model.final_value(producer.model_id, is_load_tag, broadcast, resolved)) return 0;
      return now >= broadcast + producer.lag && now >= resolved;
    endfunction

    function bit group_references(int tag);
      foreach (group[l])
        if (group[l] != null)
          for (int s = 0; s < 3; s++) if (group[l].tag[s] == tag) return 1;
      foreach (directed[g])
        foreach (directed[g].ops[l])
          if (directed[g].ops[l] != null)
            for (int s = 0; s < 3; s++) if (directed[g].ops[l].tag[s] == tag) return 1;
      return 0;
    endfunction

    // a tag is reused at least seven cycles after its last broadcast, and eight in traffic
    function bit releasable(stim_op op, bit is_load_tag, int tag, int now, int spacing = 8);
      int broadcast;
      int resolved;
      if (op == null || op.model_id < 0) return 0;
      if (!model.is_done(op.model_id)) return 0;
      if (!model.final_value(op.model_id, is_load_tag, broadcast, resolved)) return 0;
      if (now < broadcast + spacing || now < resolved + spacing) return 0;
      if (model.references(tag) || group_references(tag)) return 0;
      return 1;
    endfunction

    function void release_tags(int now);
      int scanned = 0;
      for (int i = 0; scanned < 12 && i + live_window < live.size(); scanned++) begin
        int tag = live[i];
        if (releasable(producer_of[tag], 0, tag, now)) begin
          producer_of[tag] = null;
          free_tags.push_back(tag);
          live.delete(i);
        end else begin
          i++;
        end
      end
      for (int i = 0; i < retiring.size() && i < 16;) begin
        if (releasable(retiring[i], 1, retiring[i].load_tag, now)) begin
          free_tags.push_back(retiring[i].load_tag);
          retiring.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function int allocate_tag(int wanted, int present_at);
      if (wanted >= 0) begin
        foreach (free_tags[i])
          if (free_tags[i] == wanted) begin
            free_tags.delete(i);
            return wanted;
          end
        foreach (live[i])
          if (live[i] == wanted && releasable(producer_of[wanted], 0, wanted, present_at, 7)) begin
            live.delete(i);
            producer_of[wanted] = null;
            return wanted;
          end
        model.fail($sformatf("bench: tag %0d cannot be reused yet", wanted));
        return free_tags.pop_front();
      end
      if (free_tags.size() == 0) return -1;
      return free_tags.pop_front();
    endfunction

    // macro-ops

    function stim_op make(int lane, int kind, stim_op a, stim_op b, stim_op c, int wanted_dest = -1,
                          int present_at = -1);
      stim_op op = new();
      stim_op source[3];
      bit [2:0] used = used_sources(kind);
      source[0] = a;
      source[1] = b;
      source[2] = c;
      if (free_tags.size() < 2 && wanted_dest < 0) return null;
      op.lane = lane;
      op.kind = kind;
      op.payload = rng.payload();
      op.lag = lag_min + rng.below(lag_max - lag_min + 1);
      for (int s = 0; s < 3; s++) begin
        op.producer[s] = used[s] ? source[s] : null;
        if (!used[s]) op.tag[s] = rng.below(256);
        else if (source[s] != null) op.tag[s] = source[s].dest;
        else op.tag[s] = rng.below(FIRST_RENAMED_TAG);
        op.noise_ready[s] = rng.chance(500);
      end
      if (present_at < 0) present_at = model.cycle;
      op.dest = allocate_tag(wanted_dest, present_at);
      op.load_tag = (kind == KIND_LOAD_OP) ? allocate_tag(-1, present_at) : rng.below(256);
      producer_of[op.dest] = op;
      live.push_back(op.dest);
      if (kind == KIND_LOAD_OP) retiring.push_back(op);
      return op;
    endfunction

    // rename stops steering into a disabled slice, so an op not yet presented is taken back
    function void withdraw(stim_op op);
      foreach (live[i])
        if (live[i] == op.dest) begin
          live.delete(i);
          break;
        end
      producer_of[op.dest] = null;
      free_tags.push_back(op.dest);
      if (op.kind == KIND_LOAD_OP) begin
        foreach (retiring[i])
          if (retiring[i] == op) begin
            retiring.delete(i);
            break;
          end
        free_tags.push_back(op.load_tag);
      end
      withdrawn++;
    endfunction

    function stim_op recent();
      int span = (live.size() < 12) ? live.size() : 12;
      if (span == 0 || !rng.chance(dependent_rate)) return null;
      return producer_of[live[live.size() - 1 - rng.below(span)]];
    endfunction

    function stim_op random_op(int lane, bit fusion);
      int pick = rng.below(weight[0] + weight[1] + weight[2] + weight[3]);
      int kind = 0;
      stim_op a;
      stim_op b;
      stim_op c;
      while (pick >= weight[kind]) begin
        pick -= weight[kind];
        kind++;
      end
      if (!fusion && !fused_forced && kind == KIND_BRANCH) kind = KIND_ALU;
      if (!fusion && !fused_forced && kind == KIND_LOAD_OP) kind = KIND_LOAD;
      a = recent();
      b = recent();
      c = recent();
      return make(lane, kind, a, b, c);
    endfunction

    function stim_op workload_op(int lane);
      int depth = (lane % 2 == 0) ? 8 : 1;
      int index = chain_index[lane];
      stim_op op;
      if (lane % 2 == 0) op = make(lane, KIND_LOAD_OP, chain[lane][index], null, null);
      else op = make(lane, KIND_ALU, chain[lane][index], null, null);
      if (op == null) return null;
      chain[lane][index] = op;
      chain_index[lane] = (index + 1) % depth;
      return op;
    endfunction

    // one core cycle, before disp_* are driven
    function void prepare(int now, bit fusion, bit [3:0] slice_on);
      release_tags(now);
      if (presenting) return;
      foreach (group[l]) group[l] = null;
      if (directed.size() > 0) begin
        if (directed[0].not_before <= now) begin
          stim_group next = directed.pop_front();
          group = next.ops;
          foreach (group[l])
            if (group[l] != null && !slice_on[l] && steer_by_enable) begin
              withdraw(group[l]);
              group[l] = null;
            end
          foreach (group[l]) if (group[l] != null) presenting = 1;
        end
        return;
      end
      case (mode)
        MODE_RANDOM:
          for (int l = 0; l < 4; l++)
            if (lane_enable[l] && slice_on[l] && rng.chance(valid_rate)) group[l] = random_op(l, fusion);
        MODE_WORKLOAD:
          for (int l = 0; l < 4; l++) group[l] = workload_op(l);
        default: ;
      endcase
      foreach (group[l]) if (group[l] != null) presenting = 1;
    endfunction

    function bit [2:0] ready_bits(stim_op op, int now);
      bit [2:0] used = used_sources(op.kind);
      bit [2:0] bits;
      for (int s = 0; s < 3; s++)
        bits[s] = used[s] ? visible(op.producer[s], op.reads_load_tag[s], now) : op.noise_ready[s];
      return bits;
    endfunction

    function void transferred(int now, bit [11:0] ready);
      foreach (group[l]) begin
        stim_op op = group[l];
        int producer[3];
        bit bits[3];
        bit load_tag_source[3];
        if (op == null) continue;
        for (int s = 0; s < 3; s++) begin
          producer[s] = (op.producer[s] == null) ? -1 : op.producer[s].model_id;
          load_tag_source[s] = op.reads_load_tag[s];
          bits[s] = ready[3*l + s];
          if (op.producer[s] != null && op.producer[s].model_id < 0)
            model.fail($sformatf("bench: macro-op in lane %0d dispatched ahead of its producer", l));
        end
        op.model_id = model.transfer(l, op.kind, op.tag, producer, bits, op.dest, op.load_tag, op.payload,
                                     load_tag_source);
        op.transfer_cycle = now;
        transfers++;
        group[l] = null;
      end
      presenting = 0;
    endfunction
  endclass

  class load_pipe;
    iq_model model;
    prng rng;

    int miss_rate;
    int refill_min = 1;
    int refill_max = 30;
    int forced_result[int];
    int forced_refill_delay[int];

    int slot_kind[8][2];
    int slot_tag[8][2];
    int slot_load[8][2];
    int refill_load[$];
    int refill_tag[$];
    int refill_at[$];

    int kind_now[2];
    int tag_now[2];
    int kind_before[2];
    int misses;
    int refills;

    function new(iq_model model, prng rng);
      this.model = model;
      this.rng = rng;
      reset();
    endfunction

    function void reset();
      foreach (slot_kind[c, j]) slot_kind[c][j] = RETURN_NONE;
      refill_load.delete();
      refill_tag.delete();
      refill_at.delete();
      forced_result.delete();
      forced_refill_delay.delete();
      foreach (kind_now[j]) begin
        kind_now[j] = RETURN_NONE;
        kind_before[j] = RETURN_NONE;
        tag_now[j] = 0;
      end
    endfunction

    function bit idle();
      foreach (slot_kind[c, j]) if (slot_kind[c][j] != RETURN_NONE) return 0;
      return refill_load.size() == 0;
    endfunction

    function int refill_cycle_of(int tag);
      foreach (refill_tag[i]) if (refill_tag[i] == tag) return refill_at[i];
      return -1;
    endfunction

    function void force_miss(int tag, int delay);
      forced_result[tag] = RETURN_MISS;
      forced_refill_delay[tag] = delay;
    endfunction

    function void force_hit(int tag);
      forced_result[tag] = RETURN_HIT;
    endfunction

    // a held refill waits for send_refill
    function void hold_miss(int tag);
      force_miss(tag, 1 << 24);
    endfunction

    function void send_refill(int tag, int at);
      foreach (refill_tag[i])
        if (refill_tag[i] == tag) begin
          refill_at[i] = at;
          return;
        end
      model.fail($sformatf("bench: no refill waits for tag %0d", tag));
    endfunction

    // returns for this cycle: hit and miss four cycles after the port, refills in free slots
    function void drive(int now);
      int first = rng.below(2);
      kind_before = kind_now;
      for (int j = 0; j < 2; j++) begin
        kind_now[j] = slot_kind[now % 8][j];
        tag_now[j] = slot_tag[now % 8][j];
        slot_kind[now % 8][j] = RETURN_NONE;
        if (kind_now[j] == RETURN_MISS) misses++;
        model.note_message(j, kind_now[j]);
      end
      for (int n = 0; n < 2; n++) begin
        int j = (first + n) % 2;
        if (kind_now[j] != RETURN_NONE) continue;
        foreach (refill_at[i])
          if (refill_at[i] <= now) begin
            kind_now[j] = RETURN_REFILL;
            tag_now[j] = refill_tag[i];
            model.refill(refill_load[i]);
            refill_load.delete(i);
            refill_tag.delete(i);
            refill_at.delete(i);
            refills++;
            break;
          end
      end
    endfunction

    // the cycle in which the miss named by vec is applied, or -1 when the copy stands
    function int discard(bit [3:0] vec, int now);
      int applied = -1;
      for (int j = 0; j < 2; j++) begin
        if (vec[2*j] && kind_now[j] == RETURN_MISS && applied < now + 1) applied = now + 1;
        if (vec[2*j+1] && kind_before[j] == RETURN_MISS && applied < now) applied = now;
      end
      return applied;
    endfunction

    function void load_left(int now, int channel, int load_id, int tag);
      int result = rng.chance(miss_rate) ? RETURN_MISS : RETURN_HIT;
      if (forced_result.exists(tag)) begin
        result = forced_result[tag];
        forced_result.delete(tag);
      end
      slot_kind[(now + 4) % 8][channel] = result;
      slot_tag[(now + 4) % 8][channel] = tag;
      slot_load[(now + 4) % 8][channel] = load_id;
      model.set_load_result(load_id, result);
      if (result == RETURN_MISS) begin
        int at = now + 4 + refill_min + rng.below(refill_max - refill_min + 1);
        if (forced_refill_delay.exists(tag)) begin
          at = now + 4 + forced_refill_delay[tag];
          forced_refill_delay.delete(tag);
        end
        refill_load.push_back(load_id);
        refill_tag.push_back(tag);
        refill_at.push_back(at);
      end
    endfunction
  endclass

endpackage
