deliberate test bug: every equalizer sweep stays active one cycle after its last tone, so it lasts 769 cycles and issues one slot more
The patch plants a fault for the bench's sweep count checks and is never applied to the design.

--- a/rtl/plrx_equalizer.sv
+++ b/rtl/plrx_equalizer.sv
@@ -98,7 +98,17 @@
   assign urgent_ready = |(waiting & symbol_urgent);
 
   // Sweeps begin on slot 0, so phase p always reads in slot p
-  assign sweep_end   = sweep_active && (position == 8'd255) && (slot == 2'd2);
+  logic sweep_tail;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sweep_tail <= 1'b0;
+    end else begin
+      sweep_tail <= sweep_active && !sweep_tail && (position == 8'd255) && (slot == 2'd2);
+    end
+  end
+
+  assign sweep_end   = sweep_tail;
   assign sweep_start = (!sweep_active || sweep_end) && (slot == 2'd2) && (all_ready || urgent_ready);
 
   always_ff @(posedge clk or negedge rst_n) begin
