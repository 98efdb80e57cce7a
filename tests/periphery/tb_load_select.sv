`timescale 1ps/1ps

module tb_load_select;

  parameter int CORE_HALF     = 588;
  parameter int ENTRIES       = 16;
  parameter int RANDOM_CYCLES = 20000;

  localparam int FIRST  = 0;
  localparam int SECOND = 1;
  localparam int BOTH   = 2;
  localparam int NONE   = -1;

  logic clk = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  initial $display("core_clk half period %0d ps", CORE_HALF);

  logic [ENTRIES-1:0]         alloc_first = '0;
  logic [ENTRIES-1:0]         alloc_second = '0;
  logic [ENTRIES-1:0]         occupied_second = '0;
  logic [ENTRIES-1:0]         request_first = '0;
  logic [ENTRIES-1:0]         request_second = '0;
  logic [ENTRIES*ENTRIES-1:0] older_first = '0;
  logic [ENTRIES*ENTRIES-1:0] older_second = '0;
  logic [ENTRIES-1:0]         grant_first;
  logic [ENTRIES-1:0]         grant_second;

  iq_load_select #(.ENTRIES(ENTRIES)) dut (
    .clk             (clk),
    .alloc_first     (alloc_first),
    .alloc_second    (alloc_second),
    .occupied_second (occupied_second),
    .request_first   (request_first),
    .request_second  (request_second),
    .older_first     (older_first),
    .older_second    (older_second),
    .grant_first     (grant_first),
    .grant_second    (grant_second)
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

  // reference: dispatch position of every entry, cycle first and then lane
  bit     occupied [2][ENTRIES];
  longint position [2][ENTRIES];
  longint cycle = 0;

  function automatic string slice_name(input int side);
    return side == FIRST ? "first" : side == SECOND ? "second" : "none";
  endfunction

  function automatic void oldest(input logic [ENTRIES-1:0] requests [2], output int side, output int index);
    side = NONE;
    index = NONE;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (requests[s][i] && (side == NONE || position[s][i] < position[side][index])) begin
          side = s;
          index = i;
        end
      end
    end
  endfunction

  // local matrix of a slice, row i holding the entries older than i
  // rows and columns of free entries are random, because the select must block only on requests
  function automatic logic [ENTRIES*ENTRIES-1:0] local_matrix(input int side);
    logic [ENTRIES*ENTRIES-1:0] matrix;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (occupied[side][i] && occupied[side][j]) begin
          matrix[ENTRIES*i + j] = position[side][j] < position[side][i];
        end else begin
          matrix[ENTRIES*i + j] = 1'($urandom);
        end
      end
    end
    return matrix;
  endfunction

  // section tallies
  int section_cycles;
  int section_wrong;
  int both_sides;
  int second_won;
  int first_won;
  int granted_side;
  int granted_index;

  task automatic begin_section();
    section_cycles = 0;
    section_wrong = 0;
  endtask

  function automatic string grant_text();
    string text = "";
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant_first[i] !== 1'b0) text = {text, $sformatf(" first %0d=%b", i, grant_first[i])};
      if (grant_second[i] !== 1'b0) text = {text, $sformatf(" second %0d=%b", i, grant_second[i])};
    end
    return text == "" ? " none" : text;
  endfunction

  // stimulus of the next cycle, taken at the falling edge
  int                 next_alloc [2] = '{NONE, NONE};
  logic [ENTRIES-1:0] next_request [2] = '{'0, '0};
  logic [ENTRIES-1:0] next_free [2] = '{'0, '0};

  function automatic void decode_grant(output int side, output int index);
    side = NONE;
    index = NONE;
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant_first[i] === 1'b1 && side == NONE) begin
        side = FIRST;
        index = i;
      end
      if (grant_second[i] === 1'b1 && side == NONE) begin
        side = SECOND;
        index = i;
      end
    end
  endfunction

  always @(negedge clk) begin
    logic [ENTRIES-1:0] requests [2];
    logic [ENTRIES-1:0] occupied_vector [2];
    logic [ENTRIES-1:0] expected [2];
    int alloc [2];
    logic [ENTRIES-1:0] free [2];
    int side;
    int index;

    alloc = next_alloc;
    free = next_free;
    next_alloc = '{NONE, NONE};
    next_free = '{'0, '0};
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        occupied_vector[s][i] = occupied[s][i];
      end
      if (alloc[s] != NONE && occupied[s][alloc[s]]) $fatal(1, "stimulus allocates occupied entry %s %0d", slice_name(s), alloc[s]);

      // only entries allocated in an earlier cycle can request
      requests[s] = next_request[s] & occupied_vector[s];
      next_request[s] = '0;
    end

    alloc_first = '0;
    alloc_second = '0;
    if (alloc[FIRST] != NONE) alloc_first[alloc[FIRST]] = 1'b1;
    if (alloc[SECOND] != NONE) alloc_second[alloc[SECOND]] = 1'b1;
    occupied_second = occupied_vector[SECOND];
    request_first = requests[FIRST];
    request_second = requests[SECOND];
    older_first = local_matrix(FIRST);
    older_second = local_matrix(SECOND);

    oldest(requests, side, index);
    expected[FIRST] = '0;
    expected[SECOND] = '0;
    if (side != NONE) expected[side][index] = 1'b1;

    #(CORE_HALF / 2);
    section_cycles++;
    if (grant_first !== expected[FIRST] || grant_second !== expected[SECOND]) begin
      if (section_wrong < 4) begin
        $display("  cycle %0d: granted%s, expected %s %0d", cycle, grant_text(), slice_name(side), index);
      end
      section_wrong++;
    end
    if (requests[FIRST] != '0 && requests[SECOND] != '0) begin
      both_sides++;
      if (side == SECOND) second_won++;
      else first_won++;
    end
    decode_grant(granted_side, granted_index);

    // state at the end of the cycle
    for (int s = 0; s < 2; s++) begin
      if (alloc[s] != NONE) begin
        occupied[s][alloc[s]] = 1'b1;
        position[s][alloc[s]] = 2 * cycle + longint'(s);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (free[s][i] && occupied_vector[s][i]) occupied[s][i] = 1'b0;
      end
    end
    cycle++;
  end

  // one cycle: allocations (NONE or an entry index), requests, and entries freed at its end
  task automatic step(input int alloc_index_first, input int alloc_index_second,
                      input logic [ENTRIES-1:0] request_mask_first, input logic [ENTRIES-1:0] request_mask_second,
                      input logic [ENTRIES-1:0] free_first, input logic [ENTRIES-1:0] free_second);
    next_alloc = '{alloc_index_first, alloc_index_second};
    next_request = '{request_mask_first, request_mask_second};
    next_free = '{free_first, free_second};
    @(posedge clk);
  endtask

  task automatic idle_cycle();
    step(NONE, NONE, '0, '0, '0, '0);
  endtask

  task automatic free_all();
    step(NONE, NONE, '0, '0, '1, '1);
  endtask

  function automatic int random_free_entry(input int side);
    int candidates [$];
    for (int i = 0; i < ENTRIES; i++) begin
      if (!occupied[side][i]) candidates.push_back(i);
    end
    if (candidates.size() == 0) return NONE;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic logic [ENTRIES-1:0] random_mask(input int percent);
    logic [ENTRIES-1:0] mask;
    for (int i = 0; i < ENTRIES; i++) begin
      mask[i] = $urandom_range(99) < percent;
    end
    return mask;
  endfunction

  // one entry of each slice, allocated in the given order, then requesting together
  localparam int FIRST_AHEAD        = 0;
  localparam int SECOND_AHEAD       = 1;
  localparam int SHARED_CYCLE       = 2;
  localparam int FIRST_REALLOCATED  = 3;
  localparam int SECOND_REALLOCATED = 4;

  task automatic entry_pairs(input int order, input string name);
    int wrong_pairs = 0;
    int expected_side;

    begin_section();
    expected_side = (order == SECOND_AHEAD || order == FIRST_REALLOCATED) ? SECOND : FIRST;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        free_all();
        case (order)
          FIRST_AHEAD: begin
            step(i, NONE, '0, '0, '0, '0);
            step(NONE, j, '0, '0, '0, '0);
          end
          SECOND_AHEAD: begin
            step(NONE, j, '0, '0, '0, '0);
            step(i, NONE, '0, '0, '0, '0);
          end
          SHARED_CYCLE: begin
            step(i, j, '0, '0, '0, '0);
          end

          // the partner stays while the entry is freed and taken again, now younger
          FIRST_REALLOCATED: begin
            step(i, NONE, '0, '0, '0, '0);
            step(NONE, j, '0, '0, 1 << i, '0);
            step(i, NONE, '0, '0, '0, '0);
          end
          SECOND_REALLOCATED: begin
            step(NONE, j, '0, '0, '0, '0);
            step(i, NONE, '0, '0, '0, 1 << j);
            step(NONE, j, '0, '0, '0, '0);
          end
          default: $fatal(1, "unknown order %0d", order);
        endcase
        step(NONE, NONE, 1 << i, 1 << j, '0, '0);
        if (granted_side != expected_side || granted_index != (expected_side == FIRST ? i : j)) wrong_pairs++;

        // the younger entry alone
        if (expected_side == FIRST) step(NONE, NONE, '0, 1 << j, '0, '0);
        else step(NONE, NONE, 1 << i, '0, '0, '0);
      end
    end
    check(wrong_pairs == 0 && section_wrong == 0,
          $sformatf("%s: %0d of %0d pairs wrong, %0d of %0d cycles granted other than the oldest request",
                    name, wrong_pairs, ENTRIES * ENTRIES, section_wrong, section_cycles));
  endtask

  // both slices filled in mixed order, then every entry requesting until granted
  int order_side [$];
  int order_index [$];

  task automatic drain_in_order(input string name);
    logic [ENTRIES-1:0] waiting [2];
    int out_of_order = 0;
    int grants = 0;
    int total;

    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        waiting[s][i] = occupied[s][i];
      end
    end
    total = order_side.size();
    while (waiting[FIRST] != '0 || waiting[SECOND] != '0) begin
      step(NONE, NONE, waiting[FIRST], waiting[SECOND], '0, '0);
      if (granted_side == NONE || grants >= total || granted_side != order_side[grants] || granted_index != order_index[grants]) begin
        out_of_order++;
      end
      if (granted_side == NONE) break;
      waiting[granted_side][granted_index] = 1'b0;
      grants++;
    end
    check(out_of_order == 0 && grants == total,
          $sformatf("%s: %0d of %0d entries granted, %0d out of dispatch order", name, grants, total, out_of_order));
  endtask

  task automatic allocate_in_order(input int pattern [$]);
    int index_first;
    int index_second;
    foreach (pattern[k]) begin
      index_first = (pattern[k] == FIRST || pattern[k] == BOTH) ? random_free_entry(FIRST) : NONE;
      index_second = (pattern[k] == SECOND || pattern[k] == BOTH) ? random_free_entry(SECOND) : NONE;
      if (index_first != NONE) begin
        order_side.push_back(FIRST);
        order_index.push_back(index_first);
      end
      if (index_second != NONE) begin
        order_side.push_back(SECOND);
        order_index.push_back(index_second);
      end
      step(index_first, index_second, '0, '0, '0, '0);
    end
  endtask

  initial begin
    int pattern [$];
    logic [ENTRIES-1:0] freed [2];
    int survivors_side [$];
    int survivors_index [$];
    int alloc_percent [2];
    int request_percent;
    int free_percent;

    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        occupied[s][i] = 1'b0;
        position[s][i] = 0;
      end
    end
    repeat (2) idle_cycle();

    // one entry of each slice
    entry_pairs(FIRST_AHEAD, "first slice allocated first");
    entry_pairs(SECOND_AHEAD, "second slice allocated first");
    entry_pairs(SHARED_CYCLE, "shared allocation cycle, first slice older");
    entry_pairs(FIRST_REALLOCATED, "first slice entry freed and reallocated behind the second");
    entry_pairs(SECOND_REALLOCATED, "second slice entry freed and reallocated behind the first");

    // both slices full, allocated in runs on either side and in shared cycles
    begin_section();
    free_all();
    order_side.delete();
    order_index.delete();
    pattern = '{SECOND, SECOND, SECOND, BOTH, FIRST, SECOND, FIRST, FIRST, BOTH, BOTH, SECOND, FIRST, FIRST, FIRST, FIRST,
                BOTH, SECOND, SECOND, BOTH, FIRST, SECOND, BOTH, FIRST, BOTH, SECOND, FIRST, BOTH, SECOND, FIRST};
    allocate_in_order(pattern);
    check(order_side.size() == 2 * ENTRIES, $sformatf("mixed fill: %0d of %0d entries allocated", order_side.size(), 2 * ENTRIES));
    drain_in_order("mixed fill, all requesting");

    // scattered entries freed, then taken again in the opposite slice order
    for (int s = 0; s < 2; s++) begin
      freed[s] = '0;
    end
    survivors_side.delete();
    survivors_index.delete();
    foreach (order_side[k]) begin
      if (k % 3 == 1 || k % 5 == 0) begin
        freed[order_side[k]][order_index[k]] = 1'b1;
      end else begin
        survivors_side.push_back(order_side[k]);
        survivors_index.push_back(order_index[k]);
      end
    end
    step(NONE, NONE, '0, '0, freed[FIRST], freed[SECOND]);
    order_side = survivors_side;
    order_index = survivors_index;
    pattern = '{SECOND, SECOND, BOTH, FIRST, SECOND, FIRST, BOTH, SECOND, SECOND, FIRST, FIRST, BOTH, SECOND, BOTH, FIRST, FIRST,
                SECOND, BOTH, FIRST, BOTH, BOTH, BOTH, BOTH, BOTH, BOTH};
    allocate_in_order(pattern);
    check(order_side.size() == 2 * ENTRIES, $sformatf("refill: %0d of %0d entries allocated", order_side.size(), 2 * ENTRIES));
    drain_in_order("freed and reallocated entries, all requesting");
    check(section_wrong == 0, $sformatf("full pair: %0d of %0d cycles granted other than the oldest request", section_wrong, section_cycles));

    // random traffic in phases of fill, drain and one-sided allocation
    begin_section();
    both_sides = 0;
    second_won = 0;
    first_won = 0;
    free_all();
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      logic [ENTRIES-1:0] request_mask [2];
      logic [ENTRIES-1:0] free_mask [2];
      int index_first;
      int index_second;

      if (n % 400 == 0) begin
        alloc_percent[FIRST] = $urandom_range(4) * 25;
        alloc_percent[SECOND] = $urandom_range(4) * 25;
        request_percent = 5 + $urandom_range(60);
        free_percent = $urandom_range(12);
      end
      index_first = $urandom_range(99) < alloc_percent[FIRST] ? random_free_entry(FIRST) : NONE;
      index_second = $urandom_range(99) < alloc_percent[SECOND] ? random_free_entry(SECOND) : NONE;
      request_mask[FIRST] = random_mask(request_percent);
      request_mask[SECOND] = random_mask(request_percent);
      free_mask[FIRST] = random_mask(free_percent);
      free_mask[SECOND] = random_mask(free_percent);
      step(index_first, index_second, request_mask[FIRST], request_mask[SECOND], free_mask[FIRST], free_mask[SECOND]);

      // the granted load leaves its entry at once in half of the cases
      if (granted_side != NONE && occupied[granted_side][granted_index] && $urandom_range(1) == 1) begin
        occupied[granted_side][granted_index] = 1'b0;
      end
    end
    $display("random: %0d cycles, %0d with requests on both slices, the second slice's oldest in %0d",
             section_cycles, both_sides, second_won);
    check(section_wrong == 0,
          $sformatf("random traffic: %0d of %0d cycles granted other than the oldest request", section_wrong, section_cycles));
    check(second_won > RANDOM_CYCLES / 20 && first_won > RANDOM_CYCLES / 20,
          $sformatf("random traffic: both slices hold the oldest request often (%0d and %0d cycles)", first_won, second_won));

    $display("load_select: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "load select tests failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
