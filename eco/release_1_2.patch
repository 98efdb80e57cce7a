Release 1.2 against release 1.1 (commit c55732c): unlisted AHB offsets answer the two-cycle
ERROR response, and the IDCODE becomes 0x20A5_1001. It changes the RTL, the reference model,
the testbench, the periphery unit tests and the BIST and TAP check. Written by git diff from the
edited sources. The mainline sources hold it since the change was folded in ahead of the next
all-layer revision; release 1.1's layout, the base of the release 1.2 ECO, is rebuilt from its
committed synthesis netlist and needs none of the sources that it changes.

diff --git a/model/iq_model_pkg.sv b/model/iq_model_pkg.sv
index 532852b..df74afa 100644
--- a/model/iq_model_pkg.sv
+++ b/model/iq_model_pkg.sv
@@ -74,6 +74,42 @@ package iq_model_pkg;
     return $sformatf("ld%0d", port - 4);
   endfunction
 
+  // registers and TAP
+
+  localparam bit [31:0] IDCODE_VALUE = 32'h20A5_1001;
+
+  localparam bit [9:0] CTRL_WORD = 10'h000;
+  localparam bit [9:0] STATUS_WORD = 10'h001;
+  localparam bit [9:0] SNAPSHOT_WORD = 10'h002;
+  localparam bit [9:0] FIRST_COUNTER_WORD = 10'h004;
+  localparam bit [9:0] LAST_COUNTER_WORD = 10'h00A;
+
+  localparam int RESPONSE_OKAY = 0;
+  localparam int RESPONSE_WAIT = 1;
+  localparam int RESPONSE_ERROR = 2;
+
+  function automatic bit register_listed(bit [9:0] word);
+    return word == CTRL_WORD || word == STATUS_WORD || word == SNAPSHOT_WORD ||
+           (word >= FIRST_COUNTER_WORD && word <= LAST_COUNTER_WORD);
+  endfunction
+
+  // RESPONSE_WAIT is OKAY after at least one wait state (a SNAPSHOT write)
+  function automatic int register_response(bit [9:0] word, bit write, bit core_ready);
+    bit needs_core;
+    if (!register_listed(word)) return RESPONSE_ERROR;
+    needs_core = write ? (word == SNAPSHOT_WORD) : (word >= FIRST_COUNTER_WORD);
+    if (needs_core && !core_ready) return RESPONSE_ERROR;
+    return (needs_core && write) ? RESPONSE_WAIT : RESPONSE_OKAY;
+  endfunction
+
+  function automatic string response_name(int response);
+    case (response)
+      RESPONSE_OKAY: return "OKAY with no wait state";
+      RESPONSE_WAIT: return "OKAY after wait states";
+      default: return "the two-cycle ERROR";
+    endcase
+  endfunction
+
   class iq_model;
     int entries = 16;
     int cycle;
diff --git a/rtl/iq_ahb_slave.sv b/rtl/iq_ahb_slave.sv
index 7760d70..386b0e9 100644
--- a/rtl/iq_ahb_slave.sv
+++ b/rtl/iq_ahb_slave.sv
@@ -22,6 +22,7 @@ module iq_ahb_slave (
   localparam logic [9:0] CTRL_WORD     = 10'h000;
   localparam logic [9:0] STATUS_WORD   = 10'h001;
   localparam logic [9:0] SNAPSHOT_WORD = 10'h002;
+  localparam logic [9:0] UNLISTED_WORD = 10'h003;
   localparam logic [9:0] FIRST_COUNTER = 10'h004;
   localparam logic [9:0] LAST_COUNTER  = 10'h00A;
 
@@ -76,11 +77,18 @@ module iq_ahb_slave (
   logic counter_access;
   logic snapshot_write;
   logic needs_core;
+  logic unlisted;
+  logic decode_error;
 
   assign counter_access = (data_word >= FIRST_COUNTER) && (data_word <= LAST_COUNTER);
   assign snapshot_write = (data_word == SNAPSHOT_WORD) && data_write;
   assign needs_core     = (counter_access && !data_write) || snapshot_write;
 
+  // an offset that the register table does not list (word 3, words 11 to 1023)
+  // answers ERROR, as a counter read does while the core is in reset
+  assign unlisted       = (data_word > LAST_COUNTER) || (data_word == UNLISTED_WORD);
+  assign decode_error   = (needs_core && !core_ready_sync) || unlisted;
+
   // response
   state_t state;
   logic   ready_int;
@@ -94,7 +102,7 @@ module iq_ahb_slave (
         if (data_phase) begin
           if (rst) begin
             ready_int = 1'b0;
-          end else if (needs_core && !core_ready_sync) begin
+          end else if (decode_error) begin
             ready_int = 1'b0;
             error_int = 1'b1;
           end else if (snapshot_write) begin
@@ -137,7 +145,7 @@ module iq_ahb_slave (
       case (state)
         READY: begin
           if (data_phase) begin
-            if (needs_core && !core_ready_sync) begin
+            if (decode_error) begin
               state <= ERROR_END;
             end else if (snapshot_write) begin
               state <= SNAPSHOT_WAIT;
diff --git a/rtl/iq_tap.sv b/rtl/iq_tap.sv
index bbb6db9..ff27d97 100644
--- a/rtl/iq_tap.sv
+++ b/rtl/iq_tap.sv
@@ -31,7 +31,7 @@ module iq_tap (
 
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  BIST   = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20A5_1001;
 
   // controller
   state_t state;
diff --git a/scripts/checks/bist_tap.py b/scripts/checks/bist_tap.py
index b38c2ec..4504366 100644
--- a/scripts/checks/bist_tap.py
+++ b/scripts/checks/bist_tap.py
@@ -7,7 +7,7 @@ import sys
 
 import netlist_sim
 
-IDCODE = 0x10A51001
+IDCODE = 0x20A51001
 SRAMS = 8
 
 
diff --git a/tb/check_faults.py b/tb/check_faults.py
index e6ad462..1ac216f 100644
--- a/tb/check_faults.py
+++ b/tb/check_faults.py
@@ -64,9 +64,13 @@ FAULTS = [
     ("fabric_shift_one_edge_early", "tb/shikra_iq_tb.sv",
      "if (edges < 12 || edges % 6 != 0) early++;",
      "if (edges < 11 || edges % 6 != 5) early++;", "+test=scan_modes +seed=5"),
-    ("wrong_idcode", "tb/shikra_iq_tb.sv",
-     "localparam bit [31:0] IDCODE_VALUE = 32'h10A5_1001;",
-     "localparam bit [31:0] IDCODE_VALUE = 32'h10A5_1003;", "+test=bist +seed=8"),
+    ("idcode_of_release_1_1", "model/iq_model_pkg.sv",
+     "localparam bit [31:0] IDCODE_VALUE = 32'h20A5_1001;",
+     "localparam bit [31:0] IDCODE_VALUE = 32'h10A5_1001;", "+test=bist +seed=8"),
+    ("unlisted_okay", "model/iq_model_pkg.sv",
+     "    if (!register_listed(word)) return RESPONSE_ERROR;\n", "", "+test=registers +seed=4"),
+    ("unlisted_okay_in_core_reset", "model/iq_model_pkg.sv",
+     "    if (!register_listed(word)) return RESPONSE_ERROR;\n", "", "+test=core_reset +seed=3"),
     ("age_order_reversed", "model/iq_model_pkg.sv",
      "        macro_op op = ops[ids[i]];\n        int select = op.select_cycle[micro];",
      "        macro_op op = ops[ids[ids.size() - 1 - i]];\n        int select = op.select_cycle[micro];",
diff --git a/tb/iq_stim_pkg.sv b/tb/iq_stim_pkg.sv
index b00015e..0f30c82 100644
--- a/tb/iq_stim_pkg.sv
+++ b/tb/iq_stim_pkg.sv
@@ -55,6 +55,14 @@ package iq_stim_pkg;
     int transfer_cycle = -1;
   endclass
 
+  // one transfer of a back-to-back AHB sequence
+  class bus_access;
+    bit write;
+    bit [11:0] address;
+    bit [31:0] data;
+    bit check_data;
+  endclass
+
   class stim_group;
     stim_op ops[4];
     int not_before;
diff --git a/tb/shikra_iq_tb.sv b/tb/shikra_iq_tb.sv
index 66b0f63..55409c8 100644
--- a/tb/shikra_iq_tb.sv
+++ b/tb/shikra_iq_tb.sv
@@ -6,7 +6,6 @@ module shikra_iq_tb;
   import iq_model_pkg::*;
   import iq_stim_pkg::*;
 
-  localparam bit [31:0] IDCODE_VALUE = 32'h10A5_1001;
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST = 4'b1000;
   localparam bit [3:0] IR_BYPASS = 4'b1111;
@@ -508,8 +507,12 @@ module shikra_iq_tb;
         read_data = ahb_hrdata;
         break;
       end
-      if (ahb_hresp === 1'b1) error = 1;
-      else if (error) model.fail("ERROR response dropped before ahb_hreadyout rose");
+      if (ahb_hresp === 1'b1) begin
+        if (error) model.fail("ERROR response with more than one cycle of ahb_hreadyout low");
+        error = 1;
+      end else if (error) begin
+        model.fail("ERROR response dropped before ahb_hreadyout rose");
+      end
       if (++waited > 200) begin
         model.fail($sformatf("AHB data phase at %h not finished after 200 cycles", address));
         break;
@@ -542,6 +545,106 @@ module shikra_iq_tb;
       model.fail($sformatf("AHB read %h gave %h, expected %h", address, value, expected));
   endtask
 
+  // AHB master, transfers back to back
+  // the next address phase is driven from the first cycle of the data phase before it and held
+  // while ahb_hreadyout is low, also through the first cycle of an ERROR response
+
+  bus_access burst[$];
+
+  function automatic void queue_read(bit [11:0] address, bit [31:0] expected = 0, bit check_data = 1);
+    bus_access access = new();
+    access.write = 0;
+    access.address = address;
+    access.data = expected;
+    access.check_data = check_data;
+    burst.push_back(access);
+  endfunction
+
+  function automatic void queue_write(bit [11:0] address, bit [31:0] data);
+    bus_access access = new();
+    access.write = 1;
+    access.address = address;
+    access.data = data;
+    access.check_data = 0;
+    burst.push_back(access);
+  endfunction
+
+  // the response comes from the register rules of the model, and an unlisted offset reads zero
+  function automatic void judge_access(string when, bus_access access, bit core_ready, logic ready[$],
+                                       logic error[$], logic [31:0] read_data);
+    int response = register_response(access.address[11:2], access.write, core_ready);
+    bit listed = register_listed(access.address[11:2]);
+    string kind = "read";
+    string seen = "";
+    bit good = 1;
+    if (access.write) kind = "write";
+    foreach (ready[i]) seen = {seen, $sformatf(" %b/%b", ready[i], error[i])};
+    case (response)
+      RESPONSE_OKAY: good = ready.size() == 1 && ready[0] === 1'b1 && error[0] === 1'b0;
+      RESPONSE_WAIT: begin
+        good = ready.size() >= 2 && ready[$] === 1'b1 && error[$] === 1'b0;
+        for (int i = 0; i + 1 < ready.size(); i++) if (ready[i] !== 1'b0 || error[i] !== 1'b0) good = 0;
+      end
+      default: good = ready.size() == 2 && ready[0] === 1'b0 && error[0] === 1'b1 && ready[1] === 1'b1 &&
+                      error[1] === 1'b1;
+    endcase
+    if (!good)
+      model.fail($sformatf("%s: AHB %s %h answered%s (ahb_hreadyout/ahb_hresp in each data-phase cycle), expected %s",
+                           when, kind, access.address, seen, response_name(response)));
+    if (!access.write && (access.check_data || !listed) && read_data !== (listed ? access.data : 32'h0))
+      model.fail($sformatf("%s: AHB read %h gave %h, expected %h", when, access.address, read_data,
+                           listed ? access.data : 32'h0));
+  endfunction
+
+  task automatic ahb_burst(string when, bit core_ready);
+    int on_bus = -1;
+    int in_data = -1;
+    int next = 0;
+    int waited = 0;
+    logic ready[$];
+    logic error[$];
+    forever begin
+      @(negedge fabric_clk);
+      if (in_data >= 0) begin
+        if (burst[in_data].write) ahb_hwdata = burst[in_data].data;
+        ready.push_back(ahb_hreadyout);
+        error.push_back(ahb_hresp);
+      end
+      if (on_bus < 0) begin
+        if (next < burst.size()) begin
+          on_bus = next++;
+          ahb_hsel = 1;
+          ahb_htrans = 2'b10;
+          ahb_hwrite = burst[on_bus].write;
+          ahb_haddr = burst[on_bus].address;
+          ahb_hsize = 3'd2;
+        end else begin
+          ahb_hsel = 0;
+          ahb_htrans = 2'b00;
+          ahb_hwrite = 0;
+        end
+      end
+      if (in_data < 0 && on_bus < 0) break;
+
+      // the address on the bus is taken, and the data phase ends, at the next edge
+      if (ahb_hreadyout === 1'b1) begin
+        if (in_data >= 0) judge_access(when, burst[in_data], core_ready, ready, error, ahb_hrdata);
+        ready.delete();
+        error.delete();
+        in_data = on_bus;
+        on_bus = -1;
+        waited = 0;
+      end else if (++waited > 200) begin
+        model.fail($sformatf("%s: AHB transfer not finished after 200 cycles", when));
+        @(negedge fabric_clk);
+        ahb_hsel = 0;
+        ahb_htrans = 2'b00;
+        break;
+      end
+    end
+    burst.delete();
+  endtask
+
   function automatic void expect_enables(bit [31:0] value, string when);
     if (disp_fusion_en !== value[0])
       model.fail($sformatf("%s: disp_fusion_en %b, CTRL.fusion_en %b", when, disp_fusion_en, value[0]));
@@ -592,6 +695,76 @@ module shikra_iq_tb;
       model.fail($sformatf("%s: REPLAY is %0d, the bench counted %0d misses", when, values[6], miss_count));
   endtask
 
+  // unlisted offsets
+  // word 3, words 11 to 16, words whose low bits alias CTRL (0x100, 0x200) or ISSUE_ALU1 (0x3F5),
+  // and the last word of the window
+  localparam bit [11:0] UNLISTED[11] = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
+                                         12'h400, 12'h800, 12'hFD4, 12'hFFC};
+
+  // each offset alone, written with the complement of CTRL and read
+  task automatic decode_unlisted(bit [31:0] control);
+    configure(control);
+    foreach (UNLISTED[i]) begin
+      queue_write(UNLISTED[i], ~control);
+      ahb_burst("unlisted offset alone", 1);
+      queue_read(UNLISTED[i]);
+      ahb_burst("unlisted offset alone", 1);
+    end
+    queue_read(CTRL, control);
+    queue_read(STATUS, 32'h1);
+    ahb_burst("after writes to unlisted offsets", 1);
+    cycles(12);
+    expect_enables(control, "after writes to unlisted offsets");
+  endtask
+
+  // unlisted offsets right after and right before listed ones
+  task automatic decode_back_to_back(bit [31:0] control);
+    queue_read(CTRL, control);
+    queue_read(12'h00C);
+    queue_read(STATUS, 32'h1);
+    queue_write(12'h02C, ~control);
+    queue_write(CTRL, 32'h31);
+    queue_write(12'hFFC, control);
+    queue_read(CTRL, 32'h31);
+    queue_read(12'hFD4);
+    queue_write(12'h03C, ~control);
+    queue_read(12'h800);
+    queue_write(CTRL, control);
+    queue_read(CTRL, control);
+    ahb_burst("back to back", 1);
+    cycles(12);
+    expect_enables(control, "after unlisted accesses back to back");
+  endtask
+
+  // an unlisted access whose address phase waits behind a SNAPSHOT write, on a drained queue
+  task automatic decode_after_snapshot(bit [31:0] control);
+    queue_write(SNAPSHOT, 0);
+    queue_read(12'h00C);
+    queue_read(ISSUE_BASE, port_count[0]);
+    queue_write(SNAPSHOT, 0);
+    queue_write(12'h040, 32'hFFFF_FFFF);
+    queue_read(REPLAY, miss_count);
+    queue_write(SNAPSHOT, 0);
+    queue_read(12'hFFC);
+    queue_read(ISSUE_BASE + 12'h14, port_count[5]);
+    queue_read(CTRL, control);
+    ahb_burst("behind a SNAPSHOT wait", 1);
+  endtask
+
+  // the core is held in reset by the caller
+  task automatic decode_in_core_reset(bit [31:0] control);
+    queue_read(CTRL, control);
+    queue_read(12'h00C);
+    queue_write(12'hFD4, ~control);
+    queue_read(STATUS, 32'h0);
+    queue_read(ISSUE_BASE, 0, 0);
+    queue_write(12'hFFC, ~control);
+    queue_write(SNAPSHOT, 0);
+    queue_read(12'h030);
+    queue_read(CTRL, control);
+    ahb_burst("core in reset", 0);
+  endtask
+
   // TAP
 
   task automatic tap_clock(bit mode, bit data, output logic out);
@@ -648,6 +821,27 @@ module shikra_iq_tb;
     if (value !== IDCODE_VALUE) model.fail($sformatf("%s: IDCODE %h, expected %h", when, value, IDCODE_VALUE));
   endtask
 
+  // the IDCODE register alone between tdi and tdo: its value, then the first tdi bits
+  task automatic expect_idcode_register();
+    logic [39:0] value;
+    bit [39:0] data = 40'hC5;
+    select_instruction(IR_IDCODE);
+    tap_move(1);
+    tap_move(0);
+    tap_move(0);
+    for (int i = 0; i < 40; i++) tap_clock(i == 39, data[i], value[i]);
+    tap_move(1);
+    tap_move(0);
+    $display("idcode %h: version %0d, part number %h, manufacturer %h", value[31:0], value[31:28], value[27:12],
+             value[11:1]);
+    if (value[31:0] !== IDCODE_VALUE)
+      model.fail($sformatf("IDCODE %h (version %0d), expected %h (version %0d)", value[31:0], value[31:28],
+                           IDCODE_VALUE, IDCODE_VALUE[31:28]));
+    if (value[39:32] !== data[7:0])
+      model.fail($sformatf("IDCODE register: tdo gave %h after 32 bits, expected the first tdi bits %h", value[39:32],
+                           data[7:0]));
+  endtask
+
   task automatic expect_bypass();
     logic [31:0] value;
     select_instruction(IR_BYPASS);
@@ -828,6 +1022,7 @@ module shikra_iq_tb;
     ahb_read(REPLAY, status, 1);
     ahb_write(SNAPSHOT, 0, 1);
     ahb_expect(CTRL, 32'hF1);
+    decode_in_core_reset(32'hF1);
     cycles(20);
 
     // dispatch is presented from the first cycle after release
@@ -1029,9 +1224,6 @@ module shikra_iq_tb;
     bit [31:0] high[7];
     ahb_expect(CTRL, 32'hF1);
     ahb_expect(STATUS, 32'h1);
-    ahb_expect(12'h100, 32'h0);
-    ahb_write(12'h100, 32'hFFFF_FFFF);
-    ahb_expect(12'h100, 32'h0);
     ahb_write(STATUS, 32'h0);
     ahb_expect(STATUS, 32'h1);
     expect_counters("after reset");
@@ -1053,6 +1245,10 @@ module shikra_iq_tb;
       if (first[p] !== second[p]) model.fail($sformatf("counter register %0d changed without a snapshot", p));
     drain();
     expect_counters("at rest");
+    decode_unlisted(32'h51);
+    configure(32'hF1);
+    decode_back_to_back(32'hF1);
+    decode_after_snapshot(32'hF1);
     random_traffic(600, 300);
     cycles(400);
     drain();
@@ -1087,6 +1283,7 @@ module shikra_iq_tb;
     int start;
     power_on(1);
     expect_idcode("after power-on");
+    expect_idcode_register();
     expect_bypass();
     select_instruction(IR_IDCODE);
     expect_idcode("after IR scan");
@@ -1788,6 +1985,29 @@ module shikra_iq_tb;
     expect_idcode("after scan");
   endtask
 
+  // the decode and IDCODE cases of the registers, core_reset and bist runs alone, short enough
+  // for a netlist
+  task automatic test_decode();
+    power_on(1);
+    expect_idcode_register();
+    random_traffic(700, 150);
+    cycles(200);
+    drain();
+    expect_counters("before the decode cases");
+    decode_unlisted(32'h51);
+    configure(32'hF1);
+    decode_back_to_back(32'hF1);
+    decode_after_snapshot(32'hF1);
+    @(posedge core_clk);
+    #0.2;
+    core_rst_n = 0;
+    repeat (6) @(negedge fabric_clk);
+    decode_in_core_reset(32'hF1);
+    release_core_reset();
+    wait_ready(60);
+    expect_counters("after the decode cases");
+  endtask
+
   initial begin
     #0.01;
     case (test_name)
@@ -1811,6 +2031,7 @@ module shikra_iq_tb;
       end
       "replay": test_replay();
       "idle_wake": test_idle_wake();
+      "decode": test_decode();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
diff --git a/tests/periphery/tb_bist.sv b/tests/periphery/tb_bist.sv
index ab5868d..ff2fc44 100644
--- a/tests/periphery/tb_bist.sv
+++ b/tests/periphery/tb_bist.sv
@@ -5,6 +5,8 @@ module tb_bist;
   localparam int CORE_HALF = 588;
   localparam int TCK_HALF  = 2500;
 
+  localparam logic [31:0] IDCODE_VALUE = 32'h20A5_1001;
+
   logic core_clk = 1'b0;
   logic rst = 1'b1;
   logic tck = 1'b0;
@@ -231,7 +233,8 @@ module tb_bist;
     // identification
     idle(1);
     shift_dr(32, '0, data_out);
-    check(data_out[31:0] == 32'h10A5_1001, $sformatf("IDCODE after trst_n: %08h", data_out[31:0]));
+    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n: %08h, version %0d", data_out[31:0],
+                                                    data_out[31:28]));
     shift_ir(4'b1111, ir_captured);
     check(ir_captured == 4'b0001, $sformatf("IR capture value %04b", ir_captured));
     shift_dr(9, 64'h0AD, data_out);
@@ -241,10 +244,13 @@ module tb_bist;
     check(data_out[8:0] == 9'h066, $sformatf("unlisted code selects BYPASS (%03h)", data_out[8:0]));
     reset_by_tms();
     shift_dr(32, '0, data_out);
-    check(data_out[31:0] == 32'h10A5_1001, "IDCODE after Test-Logic-Reset by tms");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE after Test-Logic-Reset by tms");
     shift_ir(4'b0001, ir_captured);
     shift_dr(32, 64'hFFFF_FFFF, data_out);
-    check(data_out[31:0] == 32'h10A5_1001, "IDCODE instruction");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE instruction");
+    shift_dr(40, 64'hC5, data_out);
+    check(data_out[31:0] == IDCODE_VALUE && data_out[39:32] == 8'hC5,
+          $sformatf("IDCODE register of 32 bits: %08h, then %02h", data_out[31:0], data_out[39:32]));
     check(!hold && !active, "no BIST activity before the instruction");
 
     // memory BIST, queue not yet empty
@@ -283,7 +289,7 @@ module tb_bist;
     check(!active && !hold && !done, "trst_n ends the run, not done");
     idle(1);
     shift_dr(32, '0, data_out);
-    check(data_out[31:0] == 32'h10A5_1001, "IDCODE selected after trst_n");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE selected after trst_n");
 
     // core reset in mid-run
     shift_ir(4'b1000, ir_captured);
diff --git a/tests/periphery/tb_registers.sv b/tests/periphery/tb_registers.sv
index 4296666..638d912 100644
--- a/tests/periphery/tb_registers.sv
+++ b/tests/periphery/tb_registers.sv
@@ -167,6 +167,71 @@ module tb_registers;
     return result.waits == 1 && result.error_wait && result.error_end;
   endfunction
 
+  // transfers back to back: each address phase is driven from the first cycle
+  // of the data phase before it and held while hreadyout is low
+  localparam int BURST_MAX = 12;
+
+  logic        burst_write [BURST_MAX];
+  logic [11:0] burst_addr [BURST_MAX];
+  logic [31:0] burst_wdata [BURST_MAX];
+  result_t     burst_result [BURST_MAX];
+  int          burst_count = 0;
+
+  task automatic burst_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata = '0);
+    burst_write[burst_count] = write;
+    burst_addr[burst_count]  = addr;
+    burst_wdata[burst_count] = wdata;
+    burst_count++;
+  endtask
+
+  task automatic run_burst();
+    int on_bus = -1;
+    int in_data = -1;
+    int next = 0;
+    @(negedge fabric_clk);
+    while (!hreadyout) @(negedge fabric_clk);
+    forever begin
+      if (in_data >= 0) begin
+        hwdata = burst_wdata[in_data];
+        if (!hreadyout) begin
+          burst_result[in_data].waits++;
+          burst_result[in_data].error_wait = burst_result[in_data].error_wait | hresp;
+        end else begin
+          burst_result[in_data].error_end = hresp;
+          burst_result[in_data].rdata     = hrdata;
+        end
+      end
+      if (on_bus < 0) begin
+        if (next < burst_count) begin
+          on_bus = next++;
+          burst_result[on_bus].waits      = 0;
+          burst_result[on_bus].error_wait = 1'b0;
+          burst_result[on_bus].error_end  = 1'b0;
+          burst_result[on_bus].rdata      = 'x;
+          hsel   = 1'b1;
+          htrans = 2'b10;
+          haddr  = burst_addr[on_bus];
+          hwrite = burst_write[on_bus];
+        end else begin
+          hsel   = 1'b0;
+          htrans = 2'b00;
+          hwrite = 1'b0;
+        end
+      end
+      if (in_data < 0 && on_bus < 0) break;
+      if (hreadyout) begin
+        in_data = on_bus;
+        on_bus  = -1;
+      end
+      @(negedge fabric_clk);
+    end
+    burst_count = 0;
+  endtask
+
+  function automatic bit error_zero(input result_t result);
+    return two_cycle_error(result) && result.rdata == 32'h0;
+  endfunction
+
   // counter stimulus in the core domain
   int expected [7];
   int snapshot_expected [7];
@@ -225,6 +290,11 @@ module tb_registers;
   // next to the counters, and words whose low bits alias a counter
   localparam logic [11:0] OUTSIDE_COUNTERS [4] = '{12'h00C, 12'h02C, 12'h030, 12'h050};
 
+  // word 3, words 11 to 16, words whose low bits alias CTRL (0x100, 0x200) or
+  // ISSUE_ALU1 (0x3F5), and the last word of the window
+  localparam logic [11:0] UNLISTED [11] = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
+                                            12'h400, 12'h800, 12'hFD4, 12'hFFC};
+
   // carry into bit 28, then the wrap at 2^32
   localparam logic [31:0] COUNTER_BOUNDARIES [2] = '{32'h1000_0000, 32'h0000_0000};
 
@@ -280,13 +350,29 @@ module tb_registers;
     read_word(12'h004, result);
     check(result.rdata == 32'h1 && okay_zero_wait(result), "STATUS write ignored, OKAY");
 
-    // unlisted offsets
-    write_word(12'h030, 32'hDEAD_BEEF, result);
-    check(okay_zero_wait(result), "unlisted write: OKAY, zero wait");
-    read_word(12'h030, result);
-    check(result.rdata == 32'h0 && okay_zero_wait(result), "unlisted read: zero, OKAY");
-    read_word(12'hFFC, result);
-    check(result.rdata == 32'h0 && okay_zero_wait(result), "last word of window: zero, OKAY");
+    // unlisted offsets, written with the complement of CTRL's fields
+    begin : check_unlisted
+      automatic bit writes_error = 1'b1;
+      automatic bit reads_error = 1'b1;
+      foreach (UNLISTED[i]) begin
+        write_word(UNLISTED[i], 32'h0000_0050, result);
+        if (!two_cycle_error(result)) begin
+          writes_error = 1'b0;
+          $display("  write %03h: waits %0d error %0b/%0b", UNLISTED[i], result.waits, result.error_wait, result.error_end);
+        end
+        read_word(UNLISTED[i], result);
+        if (!error_zero(result)) begin
+          reads_error = 1'b0;
+          $display("  read %03h: %08h waits %0d error %0b/%0b", UNLISTED[i], result.rdata, result.waits,
+                   result.error_wait, result.error_end);
+        end
+      end
+      check(writes_error, "unlisted writes: two-cycle ERROR");
+      check(reads_error, "unlisted reads: two-cycle ERROR, zero");
+    end
+    read_word(12'h000, result);
+    check(result.rdata == 32'h0000_00A1 && okay_zero_wait(result), "CTRL unchanged by unlisted writes");
+    check(disp_fusion_en == 1'b1 && disp_slice_en == 4'hA, "enables unchanged by unlisted writes");
     read_word(12'h008, result);
     check(result.rdata == 32'h0 && okay_zero_wait(result), "SNAPSHOT read: zero, OKAY");
 
@@ -307,12 +393,13 @@ module tb_registers;
       bit outside_zero = 1'b1;
       foreach (OUTSIDE_COUNTERS[i]) begin
         read_word(OUTSIDE_COUNTERS[i], result);
-        if (result.rdata != 32'h0 || !okay_zero_wait(result)) begin
+        if (!error_zero(result)) begin
           outside_zero = 1'b0;
-          $display("  offset %03h read %08h", OUTSIDE_COUNTERS[i], result.rdata);
+          $display("  offset %03h read %08h waits %0d error %0b", OUTSIDE_COUNTERS[i], result.rdata, result.waits,
+                   result.error_end);
         end
       end
-      check(outside_zero, "offsets around the counters read zero after a snapshot");
+      check(outside_zero, "offsets around the counters: two-cycle ERROR, zero, after a snapshot");
     end
     run_traffic(50);
     check_counters("snapshot: read registers hold the last snapshot");
@@ -327,6 +414,49 @@ module tb_registers;
     end
     check_counters("four back-to-back snapshots: counters match");
 
+    // unlisted accesses back to back with listed ones
+    burst_add(1'b0, 12'h000);
+    burst_add(1'b0, 12'h00C);
+    burst_add(1'b0, 12'h004);
+    burst_add(1'b1, 12'h02C, 32'h0000_0050);
+    burst_add(1'b1, 12'h000, 32'h0000_0031);
+    burst_add(1'b1, 12'hFFC, 32'h0000_00A1);
+    burst_add(1'b0, 12'h000);
+    burst_add(1'b0, 12'hFD4);
+    burst_add(1'b1, 12'h03C, 32'h0000_0050);
+    burst_add(1'b0, 12'h800);
+    burst_add(1'b1, 12'h000, 32'h0000_00A1);
+    burst_add(1'b0, 12'h000);
+    run_burst();
+    check(okay_zero_wait(burst_result[0]) && burst_result[0].rdata == 32'hA1 && error_zero(burst_result[1]) &&
+          okay_zero_wait(burst_result[2]) && burst_result[2].rdata == 32'h1,
+          "back to back: CTRL, unlisted read, STATUS");
+    check(two_cycle_error(burst_result[3]) && okay_zero_wait(burst_result[4]) && two_cycle_error(burst_result[5]) &&
+          okay_zero_wait(burst_result[6]) && burst_result[6].rdata == 32'h31,
+          "back to back: unlisted write, CTRL write, unlisted write, CTRL holds the listed write");
+    check(error_zero(burst_result[7]) && two_cycle_error(burst_result[8]) && error_zero(burst_result[9]) &&
+          okay_zero_wait(burst_result[10]) && okay_zero_wait(burst_result[11]) && burst_result[11].rdata == 32'hA1,
+          "back to back: three unlisted accesses, then CTRL written and read");
+
+    // unlisted accesses issued while a SNAPSHOT write waits
+    run_traffic(20);
+    note_snapshot();
+    burst_add(1'b1, 12'h008);
+    burst_add(1'b0, 12'h00C);
+    burst_add(1'b0, 12'h010);
+    burst_add(1'b1, 12'h008);
+    burst_add(1'b1, 12'h040, 32'hFFFF_FFFF);
+    burst_add(1'b0, 12'h028);
+    burst_add(1'b0, 12'h000);
+    run_burst();
+    check(!burst_result[0].error_end && !burst_result[0].error_wait && burst_result[0].waits > 0 &&
+          error_zero(burst_result[1]) && okay_zero_wait(burst_result[2]) && burst_result[2].rdata == 32'(snapshot_expected[0]),
+          $sformatf("unlisted read held behind %0d SNAPSHOT wait states: two-cycle ERROR, zero", burst_result[0].waits));
+    check(!burst_result[3].error_end && burst_result[3].waits > 0 && two_cycle_error(burst_result[4]) &&
+          okay_zero_wait(burst_result[5]) && burst_result[5].rdata == 32'(snapshot_expected[6]) &&
+          burst_result[6].rdata == 32'hA1,
+          $sformatf("unlisted write held behind %0d SNAPSHOT wait states: two-cycle ERROR", burst_result[3].waits));
+
     // counters near bit 28 and near the wrap
     // the counters have no write path, so a count is deposited into each
     // register and traffic carries it past the boundary
@@ -360,6 +490,19 @@ module tb_registers;
     check(two_cycle_error(result), "SNAPSHOT write in core reset: two-cycle ERROR");
     read_word(12'h000, result);
     check(result.rdata == 32'h0000_00A1 && okay_zero_wait(result), "CTRL read in core reset: OKAY");
+    burst_add(1'b0, 12'h000);
+    burst_add(1'b0, 12'h00C);
+    burst_add(1'b1, 12'hFD4, 32'h0000_0050);
+    burst_add(1'b0, 12'h004);
+    burst_add(1'b0, 12'h014);
+    burst_add(1'b1, 12'hFFC, 32'h0000_0050);
+    burst_add(1'b0, 12'h000);
+    run_burst();
+    check(okay_zero_wait(burst_result[0]) && burst_result[0].rdata == 32'hA1 && error_zero(burst_result[1]) &&
+          two_cycle_error(burst_result[2]), "unlisted read and write in core reset: two-cycle ERROR");
+    check(okay_zero_wait(burst_result[3]) && burst_result[3].rdata == 32'h0 && two_cycle_error(burst_result[4]) &&
+          two_cycle_error(burst_result[5]) && okay_zero_wait(burst_result[6]) && burst_result[6].rdata == 32'hA1,
+          "core reset: STATUS, counter read and unlisted write back to back");
     check(disp_fusion_en == 1'b1 && disp_slice_en == 4'hF && !cfg_ready, "core reset: enables at defaults, cfg_ready low");
 
     // core leaves reset
