--- a/rtl/plrx_mbist.sv
+++ b/rtl/plrx_mbist.sv
@@ -164,6 +164,8 @@
   logic       address_last;
   logic       element_done;
   logic       phase_done;
+  logic       idle;
+  logic       idle_start;
   logic       next_valid;
   logic       next_port_b;
   logic [3:0] next_element;
@@ -176,7 +178,12 @@
   assign phase_done = element_done & (element == LAST_ELEMENT);
   assign last_operation = bist_op.valid & phase_done & (bist_op.port_b | ~fft_selected);
 
-  // Phase B follows phase A at once when an fft_ram takes part
+  // The idle operation follows the last write of element 0 in the port A pass
+  assign idle_start = bist_op.valid & ~bist_op.port_b & (element == 4'd0) & element_done;
+
+  // Phase B follows phase A at once when an fft_ram takes part. The idle
+  // cycle also has valid 0 and launches, so its flop makes the sequence
+  // go on with element 1 rather than start again.
   always_comb begin
     next_valid = bist_op.valid;
     next_port_b = bist_op.port_b;
@@ -186,7 +193,7 @@
     if (launch) begin
       next_valid = 1'b1;
       next_port_b = 1'b0;
-      next_element = '0;
+      next_element = idle ? 4'd1 : 4'd0;
       next_address = '0;
     end else if (bist_op.valid) begin
       if (!address_done) begin
@@ -213,10 +220,19 @@
       bist_op <= '0;
       element <= '0;
       step <= 1'b0;
+      idle <= 1'b0;
     end else begin
       bist_op <= operation(next_valid, next_port_b, next_element, next_step, next_address);
       element <= next_element;
       step <= next_step;
+      idle <= idle_start;
+
+      // Idle operation: MEN 0 with element 1's write of address 0
+      if (idle_start) begin
+        bist_op.valid <= 1'b0;
+        bist_op.write <= 1'b1;
+        bist_op.data <= PATTERN_ODD;
+      end
     end
   end
 
