diff -ruN a/rtl/plrx_equalizer.sv b/rtl/plrx_equalizer.sv
--- a/rtl/plrx_equalizer.sv	2026-12-22 21:04:42.203368079 +0000
+++ b/rtl/plrx_equalizer.sv	2026-12-22 21:04:42.207124450 +0000
@@ -488,11 +488,11 @@
   // Bits 13:0 are below the rounding point and W is Q6.14
   /* verilator lint_off UNUSEDSIGNAL */
   function automatic logic signed [13:0] saturate14(input logic signed [36:0] value);
-    logic signed [20:0] scaled;
-    scaled = value[34:14];
-    if (scaled > 21'sd8191) begin
+    logic signed [22:0] scaled;
+    scaled = value[36:14];
+    if (scaled > 23'sd8191) begin
       return 14'sd8191;
-    end else if (scaled < -21'sd8191) begin
+    end else if (scaled < -23'sd8191) begin
       return -14'sd8191;
     end
     return scaled[13:0];
diff -ruN a/rtl/plrx_fft.sv b/rtl/plrx_fft.sv
--- a/rtl/plrx_fft.sv	2026-12-22 21:04:42.203681400 +0000
+++ b/rtl/plrx_fft.sv	2026-12-22 21:04:42.207256935 +0000
@@ -256,6 +256,14 @@
   // difference follow one slot later each, and the pair is written in slot
   // 2i+7. The datapath has no reset: a value reaches a RAM only in a write
   // slot, after the pipeline has been loaded from that butterfly's reads.
+  //
+  // Stages 0, 2 and 4 halve their sum and difference and the other five keep
+  // them, so the transform gives the DFT divided by 8. The halvings come
+  // first because a full-scale OFDM symbol has its highest peaks in the early
+  // stages, while the unhalved late stages keep the rounding of a weak one
+  // small.
+  localparam logic [7:0] HALVED_STAGES = 8'b0001_0101;
+
   logic [2:0][31:0] ram_a_read_data;
   logic [2:0][31:0] ram_b_read_data;
   logic [31:0]      read_a;
@@ -284,17 +292,23 @@
   logic               product_inexact;
 
   logic signed [15:0] a_part;
-  logic signed [17:0] difference_round;
+  logic               halve;
+  logic signed [19:0] sum_round;
+  logic signed [19:0] difference_round;
   logic [31:0]        result_x;
   logic [31:0]        result_y;
 
-  function automatic logic [15:0] round_saturate(logic [16:0] quotient);
-    if (quotient[16] != quotient[15]) begin
-      return quotient[16] ? 16'h8000 : 16'h7fff;
+  function automatic logic [15:0] round_saturate(logic [18:0] quotient);
+    if (quotient[18:15] != '0 && quotient[18:15] != '1) begin
+      return quotient[18] ? 16'h8000 : 16'h7fff;
     end
     return quotient[15:0];
   endfunction
 
+  function automatic logic [18:0] scale(logic signed [19:0] value, logic halving);
+    return halving ? 19'(value >>> 2) : 19'(value >>> 1);
+  endfunction
+
   // Port B read data lives in the wrapper flop for one cycle only when an
   // equalizer read follows, so it is held here for a butterfly whose operand
   // slot was stalled. Port A needs no copy: only the FFT reads it, and the
@@ -344,26 +358,30 @@
   end
 
   // Product sum, real part in even slots and imaginary part in odd slots.
-  // Only floor(p / 2^14) and a flag for a nonzero remainder are kept, which
-  // is all the rounding needs.
+  // Only floor(2p), with p = product_full / 2^14, and a flag for a nonzero
+  // remainder are kept, which is all the rounding needs.
   assign product_full = ((32'(partial_cos_high) + 32'(partial_sin_high)) <<< 8) +
                         32'(partial_cos_low) + 32'(partial_sin_low);
 
   always_ff @(posedge pipeline_clk) begin
-    product <= 18'(product_full >>> 14);
-    product_inexact <= (product_full[13:0] != 14'd0);
+    product <= 18'(product_full >>> 13);
+    product_inexact <= (product_full[12:0] != 13'd0);
   end
 
-  // Sum and difference halved with a single rounding of the exact value, half
-  // up: x = floor((a + p + 1) / 2) and y = floor((a - p + 1) / 2) with p the
-  // exact product. The difference needs the ceiling of the scaled product,
-  // hence the flag. Real parts in odd slots, imaginary parts in even slots.
+  // Sum and difference with a single rounding of the exact value, half up,
+  // with p the exact product: x = floor((a + p + 1) / 2) and
+  // y = floor((a - p + 1) / 2) in a halving stage, x = floor(a + p + 1/2) and
+  // y = floor(a - p + 1/2) in the others. The difference needs the ceiling
+  // of the scaled product, hence the flag. Real parts in odd slots,
+  // imaginary parts in even slots.
+  assign halve = HALVED_STAGES[stage];
   assign a_part = slot[0] ? operand_a_delay[31:16] : operand_a_delay[15:0];
-  assign difference_round = product_inexact ? 18'sd0 : 18'sd1;
+  assign sum_round = halve ? 20'sd2 : 20'sd1;
+  assign difference_round = sum_round - 20'(product_inexact);
 
   always_ff @(posedge pipeline_clk) begin
-    result_x <= {result_x[15:0], round_saturate(17'((18'(a_part) + product + 18'sd1) >>> 1))};
-    result_y <= {result_y[15:0], round_saturate(17'((18'(a_part) - product + difference_round) >>> 1))};
+    result_x <= {result_x[15:0], round_saturate(scale((20'(a_part) <<< 1) + 20'(product) + sum_round, halve))};
+    result_y <= {result_y[15:0], round_saturate(scale((20'(a_part) <<< 1) - 20'(product) + difference_round, halve))};
   end
 
   //============================================================================
