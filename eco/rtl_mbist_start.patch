diff -ruN a/rtl/plrx.sv b/rtl/plrx.sv
--- a/rtl/plrx.sv	2026-12-22 20:32:56.884175204 +0000
+++ b/rtl/plrx.sv	2026-12-22 20:32:56.886509369 +0000
@@ -241,6 +241,7 @@
   logic [1:0]  xform_phase;
   logic        xform_half;
   logic [1:0]  xform_kind;
+  logic        transform_busy;
   logic        eq_read;
   logic [1:0]  eq_read_phase;
   logic [8:0]  eq_read_address;
@@ -262,6 +263,7 @@
     .xform_phase    (xform_phase),
     .xform_half     (xform_half),
     .xform_kind     (xform_kind),
+    .transform_busy (transform_busy),
     .eq_read        (eq_read),
     .eq_read_phase  (eq_read_phase),
     .eq_read_address(eq_read_address),
@@ -283,6 +285,7 @@
   logic [7:0]  eq_map;
   logic [1:0]  eq_kind;
   logic        eq_first_tone;
+  logic        equalizer_busy;
 
   plrx_equalizer u_equalizer (
     .clk               (core_clk),
@@ -321,6 +324,7 @@
     .eq_first_tone     (eq_first_tone),
     .sweep_tone        (sweep_tone),
     .sweep_cycle       (sweep_cycle),
+    .equalizer_busy    (equalizer_busy),
     .bist_op           (bist_op),
     .bist_select       (bist_select[5:3]),
     .bist_invert       (bist_invert[5:3]),
@@ -332,6 +336,7 @@
   logic [1:0]      soft_count;
   logic [2:0][3:0] soft_value;
   logic            soft_frame_start;
+  logic            demapper_busy;
 
   plrx_demapper u_demapper (
     .clk             (core_clk),
@@ -347,12 +352,14 @@
     .soft_phase      (soft_phase),
     .soft_count      (soft_count),
     .soft_value      (soft_value),
-    .soft_frame_start(soft_frame_start)
+    .soft_frame_start(soft_frame_start),
+    .demapper_busy   (demapper_busy)
   );
 
   //============================================================================
   // Deinterleaver, Viterbi and RS decoders
   //============================================================================
+  logic            bank_busy;
   logic            block_ready;
   logic            block_start;
   logic            vit_read;
@@ -387,6 +394,7 @@
     .soft_frame_start (soft_frame_start),
     .frame_done       (frame_done),
     .lost_block       (lost_block),
+    .bank_busy        (bank_busy),
     .block_ready      (block_ready),
     .block_start      (block_start),
     .vit_read         (vit_read),
@@ -588,6 +596,7 @@
     .cfg_lms_step_data  (cfg_lms_step_data),
     .phase_armed        (phase_armed),
     .phase_running      (phase_running),
+    .unit_busy          ({dec_valid, bank_busy, demapper_busy, equalizer_busy, transform_busy}),
     .deadline_miss      (deadline_miss),
     .fifo_overflow      (fifo_overflow),
     .frame_done         (frame_done),
diff -ruN a/rtl/plrx_deinterleaver.sv b/rtl/plrx_deinterleaver.sv
--- a/rtl/plrx_deinterleaver.sv	2026-12-22 20:32:56.884313529 +0000
+++ b/rtl/plrx_deinterleaver.sv	2026-12-22 20:32:56.886684160 +0000
@@ -14,6 +14,7 @@
   input  logic            soft_frame_start,
   output logic [2:0]      frame_done,
   output logic [2:0]      lost_block,
+  output logic            bank_busy,
   output logic            block_ready,
   input  logic            block_start,
   input  logic            vit_read,
@@ -242,6 +243,16 @@
     end
   end
 
+  // A half is taken from the first soft value of its block until the stream
+  // output has its last byte, which spans the Viterbi and RS decoders' work.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_busy <= 1'b0;
+    end else begin
+      bank_busy <= record_valid | pack_write | (half_busy != '0);
+    end
+  end
+
   // One record per cycle completes at most one word, and that word always
   // gets its bank in the next cycle, so one write register serves all phases.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/plrx_demapper.sv b/rtl/plrx_demapper.sv
--- a/rtl/plrx_demapper.sv	2026-12-22 20:32:56.884334151 +0000
+++ b/rtl/plrx_demapper.sv	2026-12-22 20:32:56.886728373 +0000
@@ -20,7 +20,8 @@
   output logic [1:0]      soft_phase,
   output logic [1:0]      soft_count,
   output logic [2:0][3:0] soft_value,
-  output logic            soft_frame_start
+  output logic            soft_frame_start,
+  output logic            demapper_busy
 );
 
   localparam int STAGES = 5;
@@ -215,4 +216,22 @@
     end
   end
 
+  // A record in the pipeline or at the output
+  logic record_busy;
+
+  always_comb begin
+    record_busy = record_in.valid | soft_valid;
+    for (int index = 1; index <= STAGES; index++) begin
+      record_busy = record_busy | stage[index].valid;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      demapper_busy <= 1'b0;
+    end else begin
+      demapper_busy <= record_busy;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/plrx_equalizer.sv b/rtl/plrx_equalizer.sv
--- a/rtl/plrx_equalizer.sv	2026-12-22 20:32:56.884350829 +0000
+++ b/rtl/plrx_equalizer.sv	2026-12-22 20:32:56.886775759 +0000
@@ -46,6 +46,7 @@
   output logic              eq_first_tone,
   output logic              sweep_tone,
   output logic              sweep_cycle,
+  output logic              equalizer_busy,
 
   input  mbist_op_t         bist_op,
   input  logic [2:0]        bist_select,
@@ -680,4 +681,25 @@
     end
   end
 
+  //============================================================================
+  // Activity
+  //============================================================================
+  // A symbol waiting or in the sweep, a tone in the pipeline or a write-back
+  logic stage_busy;
+
+  always_comb begin
+    stage_busy = writeback_valid;
+    for (int index = 1; index <= STAGES; index++) begin
+      stage_busy = stage_busy | stage[index].tone;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      equalizer_busy <= 1'b0;
+    end else begin
+      equalizer_busy <= (|waiting) | sweep_active | stage_busy;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/plrx_fft.sv b/rtl/plrx_fft.sv
--- a/rtl/plrx_fft.sv	2026-12-22 20:32:56.884393172 +0000
+++ b/rtl/plrx_fft.sv	2026-12-22 20:32:56.886840383 +0000
@@ -18,6 +18,7 @@
   output logic [1:0]  xform_phase,
   output logic        xform_half,
   output logic [1:0]  xform_kind,
+  output logic        transform_busy,
   input  logic        eq_read,
   input  logic [1:0]  eq_read_phase,
   input  logic [8:0]  eq_read_address,
@@ -190,6 +191,15 @@
     end
   end
 
+  // A symbol arriving, waiting, in transform or being handed on
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      transform_busy <= 1'b0;
+    end else begin
+      transform_busy <= symbol_valid | !queue_empty | busy | xform_valid;
+    end
+  end
+
   assign xform_phase = job_phase;
   assign xform_half = job_half;
   assign xform_kind = job_kind;
diff -ruN a/rtl/plrx_registers.sv b/rtl/plrx_registers.sv
--- a/rtl/plrx_registers.sv	2026-12-22 20:32:56.884459134 +0000
+++ b/rtl/plrx_registers.sv	2026-12-22 20:32:56.886930695 +0000
@@ -31,6 +31,7 @@
   // Status and events
   input  logic [2:0]       phase_armed,
   input  logic [2:0]       phase_running,
+  input  logic [4:0]       unit_busy,
   input  logic [2:0]       deadline_miss,
   input  logic [2:0]       fifo_overflow,
   input  logic [2:0]       frame_done,
@@ -161,12 +162,25 @@
 
   // Requests refused while the memory test runs or a phase is in use
   logic phase_in_use;
+  logic datapath_busy;
   logic mbist_ctrl_refused;
   logic arm_refused;
   logic access_refused;
 
+  // A symbol or block still in a unit holds its memories, so a start then is
+  // refused. The flop only delays the end of busy, because nothing enters the
+  // datapath without an armed phase.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      datapath_busy <= 1'b0;
+    end else begin
+      datapath_busy <= unit_busy != '0;
+    end
+  end
+
   assign phase_in_use = (phase_armed != '0) | (phase_running != '0);
-  assign mbist_ctrl_refused = (access_address == ADDR_MBIST_CTRL) & (mbist_busy | (access_data[0] & phase_in_use));
+  assign mbist_ctrl_refused = (access_address == ADDR_MBIST_CTRL)
+                            & (mbist_busy | (access_data[0] & (phase_in_use | datapath_busy)));
   assign arm_refused = in_phase_region & (phase_offset == 5'h00) & access_data[1] & mbist_busy;
   assign access_refused = access_write & (mbist_ctrl_refused | arm_refused);
 
