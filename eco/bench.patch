--- a/tb/plrx_tb.sv
+++ b/tb/plrx_tb.sv
@@ -2565,8 +2565,8 @@
   //============================================================================
   localparam logic [9:0] SELECT_ALL    = 10'h3FF;
   localparam logic [9:0] SELECT_NO_FFT = 10'h3F8;
-  localparam int         TEST_LONG     = 24580;
-  localparam int         TEST_SHORT    = 12292;
+  localparam int         TEST_LONG     = 24581;
+  localparam int         TEST_SHORT    = 12293;
   localparam int         POLL_CYCLES   = 1000;
   localparam int         CUT_CYCLES    = 2600;
   localparam int         IRQ_CYCLES    = 8;
@@ -2595,7 +2595,7 @@
     return {6'h0, select, 8'h0, 4'(memory), 2'b00, check, start};
   endfunction
 
-  // Busy cycles of a test, L + 4. An fft_ram adds the pass through port B.
+  // Busy cycles of a test, L + 5. An fft_ram adds the pass through port B.
   function automatic int mbist_length(input logic [31:0] control);
     return (control[18:16] != 3'b000) ? TEST_LONG : TEST_SHORT;
   endfunction
--- a/tb/unit/plrx_mbist_tb.sv
+++ b/tb/unit/plrx_mbist_tb.sv
@@ -13,15 +13,16 @@
   //============================================================================
   localparam real PERIOD_NS = 8.333;
   localparam int  PHASE_OPERATIONS = 12288;
-  localparam int  MEMBERS = 4;
+  localparam int  MEMBERS = 6;
   localparam int  SETTLE_CYCLES = 12;
   localparam int  MESSAGES_PER_CASE = 12;
+  localparam int  IDLE_CYCLE = 2 + 512;
 
   // Memories with a collar, by memory number
-  localparam int MEMBER_MEMORY [MEMBERS] = '{0, 3, 6, 9};
-  localparam int MEMBER_WORDS  [MEMBERS] = '{512, 256, 512, 256};
-  localparam int MEMBER_BITS   [MEMBERS] = '{32, 48, 64, 64};
-  localparam int MEMBER_PORTS  [MEMBERS] = '{2, 1, 1, 1};
+  localparam int MEMBER_MEMORY [MEMBERS] = '{0, 3, 6, 9, 7, 8};
+  localparam int MEMBER_WORDS  [MEMBERS] = '{512, 256, 512, 256, 512, 512};
+  localparam int MEMBER_BITS   [MEMBERS] = '{32, 48, 64, 64, 64, 64};
+  localparam int MEMBER_PORTS  [MEMBERS] = '{2, 1, 1, 1, 1, 1};
 
   typedef struct {
     string      name;
@@ -38,6 +39,10 @@
     int         other_address;
     int         other_bit;
     logic       value;
+    logic [12:0] expect_fail;
+    int         expect_port;
+    int         expect_element;
+    int         expect_address;
   } test_case_t;
 
   //============================================================================
@@ -213,7 +218,6 @@
   // Mismatch inputs of memories without a collar
   assign mismatch[2:1] = '0;
   assign mismatch[5:4] = '0;
-  assign mismatch[8:7] = '0;
   assign mismatch[12:11] = '0;
 
   always @(posedge clk) begin
@@ -324,7 +328,8 @@
   // Cases
   //============================================================================
   // Members: 0 fft_ram0 (two-port 512x32), 1 channel_ram0 (256x48),
-  // 2 deinterleave_ram0 (512x64), 3 survivor_ram (256x64)
+  // 2 deinterleave_ram0 (512x64), 3 survivor_ram (256x64),
+  // 4 deinterleave_ram1, 5 deinterleave_ram2
   test_case_t cases [$];
 
   function automatic test_case_t make_case(input string name, input bit claimed, input int target,
@@ -346,6 +351,21 @@
     entry.other_address = other_address;
     entry.other_bit = other_bit;
     entry.value = value;
+    entry.expect_fail = '0;
+    entry.expect_port = -1;
+    entry.expect_element = 0;
+    entry.expect_address = 0;
+    return entry;
+  endfunction
+
+  // Fail bits and first fail that the specification gives, checked beside
+  // the model's. Fail bits of 0 leave only the model's check.
+  function automatic test_case_t first_fail(input test_case_t entry, input logic [12:0] fail, input int port,
+                                            input int element, input int address);
+    entry.expect_fail = fail;
+    entry.expect_port = port;
+    entry.expect_element = element;
+    entry.expect_address = address;
     return entry;
   endfunction
 
@@ -411,10 +431,21 @@
     cases.push_back(make_case("write_fft_b_stuck_at_1", 1, 0, "pin_write", 1, 0, 0, 0, 0, 1'b1));
     cases.push_back(make_case("write_and_read_deinterleave_stuck_at_1", 1, 2, "pin_write_read", 0, 0, 0, 0, 0, 1'b1));
     cases.push_back(make_case("enable_channel_stuck_at_0", 1, 1, "pin_enable", 0, 0, 0, 0, 0, 1'b0));
-    cases.push_back(make_case("enable_channel_stuck_at_1", 1, 1, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
-    cases.push_back(make_case("enable_deinterleave_stuck_at_1", 1, 2, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
-    cases.push_back(make_case("enable_fft_a_stuck_at_1", 1, 0, "pin_enable", 0, 0, 0, 0, 0, 1'b1));
-    cases.push_back(make_case("enable_fft_b_stuck_at_1", 1, 0, "pin_enable", 1, 0, 0, 0, 0, 1'b1));
+
+    // An enable stuck at 1 takes the idle operation's write, and element 1
+    // reads address 0 through port A
+    entry = make_case("enable_channel_stuck_at_1", 1, 1, "pin_enable", 0, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, '0, 3, 1, 0));
+    entry = make_case("enable_deinterleave_stuck_at_1", 1, 2, "pin_enable", 0, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, 13'h040, 6, 1, 0));
+    entry = make_case("enable_deinterleave_ram1_stuck_at_1", 1, 4, "pin_enable", 0, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, 13'h080, 7, 1, 0));
+    entry = make_case("enable_deinterleave_ram2_stuck_at_1", 1, 5, "pin_enable", 0, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, 13'h100, 8, 1, 0));
+    entry = make_case("enable_fft_a_stuck_at_1", 1, 0, "pin_enable", 0, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, '0, 0, 1, 0));
+    entry = make_case("enable_fft_b_stuck_at_1", 1, 0, "pin_enable", 1, 0, 0, 0, 0, 1'b1);
+    cases.push_back(first_fail(entry, '0, 0, 1, 0));
 
     // Two memories failing on the same read
     entry = make_case("two_memories", 1, 2, "stuck_cell", 0, 'h010, 2, 0, 0, 1'b1);
@@ -432,6 +463,12 @@
     entry.reset_at = 5000;
     cases.push_back(entry);
     cases.push_back(clean_case("clean_after_reset", 10'h249));
+
+    // Core reset in the idle cycle, then a clean test without the fft_rams
+    entry = clean_case("reset_in_idle_cycle", 10'h3FF);
+    entry.reset_at = IDLE_CYCLE;
+    cases.push_back(entry);
+    cases.push_back(clean_case("clean_after_idle_reset", 10'h3F8));
   end
 
   //============================================================================
@@ -469,6 +506,8 @@
       0: return (g_memory[0].memory.mismatch_cycle[port].size() > 0) ? g_memory[0].memory.mismatch_cycle[port][0] : -1;
       1: return (g_memory[1].memory.mismatch_cycle[port].size() > 0) ? g_memory[1].memory.mismatch_cycle[port][0] : -1;
       2: return (g_memory[2].memory.mismatch_cycle[port].size() > 0) ? g_memory[2].memory.mismatch_cycle[port][0] : -1;
+      4: return (g_memory[4].memory.mismatch_cycle[port].size() > 0) ? g_memory[4].memory.mismatch_cycle[port][0] : -1;
+      5: return (g_memory[5].memory.mismatch_cycle[port].size() > 0) ? g_memory[5].memory.mismatch_cycle[port][0] : -1;
       default: return (g_memory[3].memory.mismatch_cycle[port].size() > 0) ? g_memory[3].memory.mismatch_cycle[port][0] : -1;
     endcase
   endfunction
@@ -478,6 +517,8 @@
       0: return (g_memory[0].memory.mismatch_cycle[port].size() > index) ? g_memory[0].memory.mismatch_cycle[port][index] : -1;
       1: return (g_memory[1].memory.mismatch_cycle[port].size() > index) ? g_memory[1].memory.mismatch_cycle[port][index] : -1;
       2: return (g_memory[2].memory.mismatch_cycle[port].size() > index) ? g_memory[2].memory.mismatch_cycle[port][index] : -1;
+      4: return (g_memory[4].memory.mismatch_cycle[port].size() > index) ? g_memory[4].memory.mismatch_cycle[port][index] : -1;
+      5: return (g_memory[5].memory.mismatch_cycle[port].size() > index) ? g_memory[5].memory.mismatch_cycle[port][index] : -1;
       default: return (g_memory[3].memory.mismatch_cycle[port].size() > index) ? g_memory[3].memory.mismatch_cycle[port][index] : -1;
     endcase
   endfunction
@@ -487,6 +528,8 @@
       0: return which == 0 ? g_memory[0].memory.operations[port] : which == 1 ? g_memory[0].memory.reads[port] : g_memory[0].memory.mismatches[port];
       1: return which == 0 ? g_memory[1].memory.operations[port] : which == 1 ? g_memory[1].memory.reads[port] : g_memory[1].memory.mismatches[port];
       2: return which == 0 ? g_memory[2].memory.operations[port] : which == 1 ? g_memory[2].memory.reads[port] : g_memory[2].memory.mismatches[port];
+      4: return which == 0 ? g_memory[4].memory.operations[port] : which == 1 ? g_memory[4].memory.reads[port] : g_memory[4].memory.mismatches[port];
+      5: return which == 0 ? g_memory[5].memory.operations[port] : which == 1 ? g_memory[5].memory.reads[port] : g_memory[5].memory.mismatches[port];
       default: return which == 0 ? g_memory[3].memory.operations[port] : which == 1 ? g_memory[3].memory.reads[port] : g_memory[3].memory.mismatches[port];
     endcase
   endfunction
@@ -499,6 +542,10 @@
                                   entry.other_address, entry.other_bit, entry.value, invert, seed);
       2: g_memory[2].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                   entry.other_address, entry.other_bit, entry.value, invert, seed);
+      4: g_memory[4].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
+                                  entry.other_address, entry.other_bit, entry.value, invert, seed);
+      5: g_memory[5].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
+                                  entry.other_address, entry.other_bit, entry.value, invert, seed);
       default: g_memory[3].memory.plant(entry.kind, entry.port, entry.address, entry.data_bit,
                                         entry.other_address, entry.other_bit, entry.value, invert, seed);
     endcase
@@ -507,15 +554,28 @@
   //============================================================================
   // Expected operation of a cycle
   //============================================================================
+  // Operation k is on the pins in cycle 2 + k up to the end of element 0 of
+  // the port A pass, and in cycle 3 + k behind the idle operation
+  function automatic int operation_number(input int relative);
+    return (relative < IDLE_CYCLE) ? relative - 2 : relative - 3;
+  endfunction
+
+  // The idle operation writes element 1's word at address 0 with every
+  // enable at 0
   function automatic mbist_op_t expected_op(input int relative);
     mbist_op_t op;
     int        index;
     op = '0;
-    if (test_open && relative >= 2 && relative < 2 + operations_total) begin
-      index = (relative - 2) % PHASE_OPERATIONS;
+    if (test_open && relative == IDLE_CYCLE) begin
+      op.write = 1'b1;
+      op.data = PATTERN_ODD;
+      op.checkerboard = 1'b1;
+      op.mask = MASK_ALL;
+    end else if (test_open && relative >= 2 && relative < 3 + operations_total) begin
+      index = operation_number(relative) % PHASE_OPERATIONS;
       op.valid = 1'b1;
       op.write = step_write[index];
-      op.port_b = (relative - 2) >= PHASE_OPERATIONS;
+      op.port_b = operation_number(relative) >= PHASE_OPERATIONS;
       op.address = 9'(step_address[index]);
       op.data = step_data[index];
       op.checkerboard = step_checker[index];
@@ -540,10 +600,10 @@
 
     if (rst_n && test_open) begin
       // Status
-      if (busy !== (relative >= 1 && relative <= operations_total + 4)) begin
+      if (busy !== (relative >= 1 && relative <= operations_total + 5)) begin
         error($sformatf("busy %b", busy));
       end
-      if (relative >= 1 && done !== (relative >= operations_total + 5)) begin
+      if (relative >= 1 && done !== (relative >= operations_total + 6)) begin
         error($sformatf("done %b", done));
       end
       if (done_event === 1'b1) begin
@@ -555,7 +615,7 @@
       if (busy === 1'b1) begin
         busy_cycles++;
       end
-      if (relative >= 1 && bist_select !== ((relative <= operations_total + 4) ? case_select : 10'h000)) begin
+      if (relative >= 1 && bist_select !== ((relative <= operations_total + 5) ? case_select : 10'h000)) begin
         error($sformatf("bist_select %03h", bist_select));
       end
 
@@ -565,7 +625,7 @@
         logic [9:0] seen_invert;
         expect_invert = '0;
         seen_invert = bist_invert;
-        if (relative <= operations_total + 4) begin
+        if (relative <= operations_total + 5) begin
           seen_invert &= case_select;
           if (check_enable && check_memory < 10) begin
             expect_invert[check_memory] = case_select[check_memory];
@@ -576,15 +636,15 @@
         end
       end
 
-      // Broadcast, with the mask of a read and the fields of an idle cycle
-      // left free
+      // Broadcast, with the mask of a read and the fields of a cycle with
+      // no operation left free. The idle operation is checked in full.
       if (relative >= 1) begin
         mbist_op_t seen;
         seen = bist_op;
         if (!seen.write) begin
           seen.mask = 2'd0;
         end
-        if (!op.valid && seen.valid === 1'b0) begin
+        if (!op.valid && !op.write && seen.valid === 1'b0) begin
           seen = '0;
         end
         if (seen !== op) begin
@@ -621,7 +681,7 @@
           end
         end else begin
           int index;
-          index = (first_cycle - start_cycle - 2) % PHASE_OPERATIONS;
+          index = operation_number(first_cycle - start_cycle) % PHASE_OPERATIONS;
           if (diag_valid !== 1'b1 || diag_port !== 4'(first_port) || diag_element !== 4'(step_element[index])
               || diag_address !== 9'(step_address[index])) begin
             error($sformatf("diag valid %b port %0d element %0d address %03h, expected port %0d element %0d address %03h",
@@ -630,11 +690,11 @@
           end
         end
         // The count shows the busy cycles before this one
-        if (relative <= operations_total + 4 && cycles !== 16'(relative - 1)) begin
+        if (relative <= operations_total + 5 && cycles !== 16'(relative - 1)) begin
           error($sformatf("cycles %0d, expected %0d", cycles, relative - 1));
         end
-        if (relative >= operations_total + 5 && cycles !== 16'(operations_total + 4)) begin
-          error($sformatf("cycles %0d, expected %0d", cycles, operations_total + 4));
+        if (relative >= operations_total + 6 && cycles !== 16'(operations_total + 5)) begin
+          error($sformatf("cycles %0d, expected %0d", cycles, operations_total + 5));
         end
       end
     end
@@ -642,7 +702,7 @@
     // Macro pins of every member
     for (int member = 0; member < MEMBERS; member++) begin
       collar_window = test_open && rst_n && selected(member)
-                   && relative >= 2 && relative <= operations_total + 5;
+                   && relative >= 2 && relative <= operations_total + 6;
       for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
         logic [63:0] width_mask;
         logic [8:0]  address_mask;
@@ -660,18 +720,22 @@
           end
         end else begin
           logic enable;
+          logic driven;
           logic [63:0] word;
           enable = op.valid && (op.port_b == (port == 1)) && (MEMBER_WORDS[member] == 512 || !op.address[8]);
           word = (pattern_word(op.data) ^ {64{op.checkerboard & op.address[0]}}) & width_mask;
+
+          // Every port carries the idle operation's write with its enable at 0
+          driven = enable || (!op.valid && op.write);
           if (pin_enable[member][port] !== enable) begin
             error($sformatf("memory %0d port %0d: enable %b, expected %b",
                             MEMBER_MEMORY[member], port, pin_enable[member][port], enable));
-          end else if (enable && (pin_write[member][port] !== op.write
+          end else if (driven && (pin_write[member][port] !== op.write
                                   || pin_address[member][port] !== (op.address & address_mask))) begin
             error($sformatf("memory %0d port %0d: write %b address %03h, expected %b %03h",
                             MEMBER_MEMORY[member], port, pin_write[member][port],
                             pin_address[member][port], op.write, op.address & address_mask));
-          end else if (enable && op.write && (pin_data[member][port] !== word
+          end else if (driven && op.write && (pin_data[member][port] !== word
                                               || pin_mask[member][port] !== (mask_word(op.mask) & width_mask))) begin
             error($sformatf("memory %0d port %0d: data %016h mask %016h, expected %016h %016h",
                             MEMBER_MEMORY[member], port, pin_data[member][port],
@@ -747,14 +811,24 @@
     @(negedge clk);
     start = 1'b0;
 
-    // Compare window of the models, cycles 2 to L + 5
+    // Compare window of the models, cycles 2 to L + 6
     @(negedge clk);
     for (int member = 0; member < MEMBERS; member++) begin
       observe[member] = selected(member);
     end
 
     if (entry.reset_at > 0) begin
+      mbist_op_t seen;
       while (cycle - start_cycle < entry.reset_at) @(negedge clk);
+
+      // The reset lands on the operation of its cycle
+      seen = bist_op;
+      if (!seen.write) begin
+        seen.mask = 2'd0;
+      end
+      if (seen !== expected_op(entry.reset_at)) begin
+        error($sformatf("operation %05h at the reset, expected %05h", bist_op, expected_op(entry.reset_at)));
+      end
       check_pulses = 1'b0;
       test_open = 1'b0;
       reset_edge = 1'b1;
@@ -769,7 +843,7 @@
       repeat (SETTLE_CYCLES) @(negedge clk);
       reset_checks();
     end else begin
-      while (cycle - start_cycle < operations_total + 6) @(negedge clk);
+      while (cycle - start_cycle < operations_total + 7) @(negedge clk);
       for (int member = 0; member < MEMBERS; member++) begin
         observe[member] = 1'b0;
       end
@@ -778,11 +852,11 @@
 
       // Result of the test
       detected = fail != 0;
-      if (done_event_cycle != operations_total + 4) begin
-        error($sformatf("done_event in cycle %0d, expected %0d", done_event_cycle, operations_total + 4));
+      if (done_event_cycle != operations_total + 5) begin
+        error($sformatf("done_event in cycle %0d, expected %0d", done_event_cycle, operations_total + 5));
       end
-      if (busy_cycles != operations_total + 4) begin
-        error($sformatf("busy for %0d cycles, expected %0d", busy_cycles, operations_total + 4));
+      if (busy_cycles != operations_total + 5) begin
+        error($sformatf("busy for %0d cycles, expected %0d", busy_cycles, operations_total + 5));
       end
       for (int member = 0; member < MEMBERS; member++) begin
         for (int port = 0; port < MEMBER_PORTS[member]; port++) begin
@@ -818,6 +892,16 @@
       if (!entry.claimed && detected) begin
         error($sformatf("clean case failed (fail %04h)", fail));
       end
+      if (entry.expect_fail != '0 && fail !== entry.expect_fail) begin
+        error($sformatf("fail %04h, expected %04h", fail, entry.expect_fail));
+      end
+      if (entry.expect_port >= 0
+          && (diag_valid !== 1'b1 || diag_port !== 4'(entry.expect_port)
+              || diag_element !== 4'(entry.expect_element) || diag_address !== 9'(entry.expect_address))) begin
+        error($sformatf("diag valid %b port %0d element %0d address %03h, expected port %0d element %0d address %03h",
+                        diag_valid, diag_port, diag_element, diag_address,
+                        entry.expect_port, entry.expect_element, entry.expect_address));
+      end
       $display("MBIST CASE %s fail %04h pass %b diag valid %b port %0d element %0d address %03h cycles %0d",
                padded(entry.name), fail, pass_bit(), diag_valid, diag_port, diag_element, diag_address, cycles);
     end
