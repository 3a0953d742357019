diff -ruN a/rtl/plrx_decimator.sv b/rtl/plrx_decimator.sv
--- a/rtl/plrx_decimator.sv	2026-12-22 20:32:56.873511268 +0000
+++ b/rtl/plrx_decimator.sv	2026-12-22 20:32:56.876547357 +0000
@@ -673,6 +673,8 @@
   logic [2:0] frame_take;
   logic [2:0] frame_first;
   logic [2:0] frame_last;
+  logic [2:0] frame_stop;
+  logic [2:0] frame_hand;
 
   always_comb begin
     for (int phase = 0; phase < 3; phase++) begin
@@ -684,6 +686,8 @@
                         & (frame_begin[phase] ? skip_length_zero[phase] : skip_left_zero[phase]);
       frame_first[phase] = frame_take[phase] & (write_index[phase] == 8'd0);
       frame_last[phase] = frame_take[phase] & (write_index[phase] == 8'd255);
+      frame_stop[phase] = frame_last[phase] & (stop_pending[phase] | frame_done[phase]);
+      frame_hand[phase] = frame_last[phase] & ~frame_stop[phase];
     end
   end
 
@@ -706,7 +710,7 @@
         end
 
         // Arm and offset
-        if (state[phase] == PHASE_IDLE && cfg_arm[phase] && cfg_phase_enable[phase]) begin
+        if (state[phase] == PHASE_IDLE && pending[phase] == 2'd0 && cfg_arm[phase] && cfg_phase_enable[phase]) begin
           state[phase] <= PHASE_ARMED;
           offset_count[phase] <= cfg_start_offset[phase];
           offset_zero[phase] <= cfg_start_offset[phase] == 16'd0;
@@ -734,15 +738,15 @@
               skip_left[phase] <= skip_left[phase] - 8'd1;
               skip_left_zero[phase] <= skip_left[phase] == 8'd1;
             end
-            if (frame_last[phase]) begin
+            if (frame_hand[phase]) begin
               fill_half[phase] <= ~fill_half[phase];
               if (symbol_count[phase] != 2'd3) begin
                 symbol_count[phase] <= symbol_count[phase] + 2'd1;
               end
-              if (stop_pending[phase] || frame_done[phase]) begin
-                state[phase] <= PHASE_IDLE;
-                stop_pending[phase] <= 1'b0;
-              end
+            end
+            if (frame_stop[phase]) begin
+              state[phase] <= PHASE_IDLE;
+              stop_pending[phase] <= 1'b0;
             end
           end
         end
@@ -754,17 +758,19 @@
   // Half bookkeeping
   //============================================================================
   // pending counts the phase's symbols handed over and not yet released. The
-  // next half to fill is free while fewer than two are pending.
+  // next half to fill is free while fewer than two are pending. The period
+  // that ends a frame hands no symbol over, because the rest of the frame's
+  // soft values are discarded.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= '0;
     end else begin
       for (int phase = 0; phase < 3; phase++) begin
-        if (frame_last[phase] && !half_release[phase]) begin
+        if (frame_hand[phase] && !half_release[phase]) begin
           if (pending[phase] != 2'd3) begin
             pending[phase] <= pending[phase] + 2'd1;
           end
-        end else if (half_release[phase] && !frame_last[phase]) begin
+        end else if (half_release[phase] && !frame_hand[phase]) begin
           if (pending[phase] != 2'd0) begin
             pending[phase] <= pending[phase] - 2'd1;
           end
@@ -836,16 +842,19 @@
       sample_write <= frame_take != 3'd0;
       sample_phase <= out_phase;
       sample_address <= {fill_half[out_phase], bit_reverse(write_index[out_phase])};
-      write_last <= frame_last != 3'd0;
+      write_last <= frame_hand != 3'd0;
       write_kind <= frame_starting[out_phase] ? SYMBOL_TRAIN_FIRST : symbol_count[out_phase];
       symbol_valid <= write_last;
       symbol_phase <= sample_phase;
       symbol_half <= sample_address[8];
       symbol_kind <= write_kind;
+      // A stopped phase reads running, and takes no arm, until the equalizer
+      // has released every symbol that it handed on. The release follows the
+      // symbol's last W write-back.
       for (int phase = 0; phase < 3; phase++) begin
         deadline_miss[phase] <= frame_first[phase] & (pending[phase] >= 2'd2);
         phase_armed[phase] <= state[phase] == PHASE_ARMED;
-        phase_running[phase] <= state[phase] == PHASE_RUNNING;
+        phase_running[phase] <= (state[phase] == PHASE_RUNNING) | (pending[phase] != 2'd0);
       end
     end
   end
diff -ruN a/rtl/plrx_equalizer.sv b/rtl/plrx_equalizer.sv
--- a/rtl/plrx_equalizer.sv	2026-12-22 20:32:56.873661322 +0000
+++ b/rtl/plrx_equalizer.sv	2026-12-22 20:32:56.876655353 +0000
@@ -247,14 +247,15 @@
     end
   end
 
-  // Release a half once its last tone has been read
+  // Release a half with the write-back of its last tone. The decimator keeps
+  // a stopped phase running until then, so W is final once it reads idle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       half_release <= '0;
     end else begin
       half_release <= '0;
-      if (stage[2].tone && stage[2].position == 8'd255) begin
-        half_release[stage[2].phase] <= 1'b1;
+      if (stage[STAGES].tone && stage[STAGES].position == 8'd255) begin
+        half_release[stage[STAGES].phase] <= 1'b1;
       end
     end
   end
