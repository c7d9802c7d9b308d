--- a/rtl/lane/ssm_sum_round.sv
+++ b/rtl/lane/ssm_sum_round.sv
@@ -23,6 +23,7 @@
   logic [30:0] word_up;
   logic [30:0] rounded;
   logic        flush;
+  logic        saturate;
 
   // normalise
   assign normalized = magnitude << leading_zeros;
@@ -48,6 +49,11 @@
   assign underflow = exponent[10];
   assign flush = underflow | (rounded[30:23] == 8'd0);
 
+  // A finite sum saturates where rounding would give infinity. The carry into exponent 255 is
+  // taken from the unrounded word, ahead of the incrementer. An exponent below zero also has
+  // all ones in its low bits, and flushes instead.
+  assign saturate = overflow | (!underflow & round_up & (&word[30:24]) & !word[23] & (&word[22:0]));
+
   always_comb begin
     if (sum_nan) begin
       result = 32'h7fc0_0000;
@@ -55,8 +61,8 @@
       result = {infinite_sign, 31'h7f80_0000};
     end else if (zero) begin
       result = 32'd0;
-    end else if (overflow) begin
-      result = {sign, 31'h7f80_0000};
+    end else if (saturate) begin
+      result = {sign, 31'h7f7f_ffff};
     end else if (flush) begin
       result = {sign, 31'd0};
     end else begin
@@ -71,6 +77,8 @@
   logic        select_plain;
   logic        select_rounded;
   logic        select_up;
+  logic [14:0] high_rounded;
+  logic        saturate_bf16;
 
   // The bf16 rounding is decided from the unrounded word and round_up, so that only a
   // select follows the fp32 rounding. Both roundings together add at most one to the
@@ -81,6 +89,9 @@
   assign select_plain = word[15] & (word[16] | (|word[14:0]));
   assign select_rounded = low_up[16] | (low_up[15] & (word[16] | (|low_up[14:0])));
   assign select_up = round_up ? select_rounded : select_plain;
+  assign high_rounded = select_up ? high_up : high;
+
+  assign saturate_bf16 = overflow | (!underflow & select_up & (&word[30:24]) & !word[23] & (&word[22:16]));
 
   always_comb begin
     if (sum_nan) begin
@@ -89,12 +100,12 @@
       result_bf16 = {infinite_sign, 15'h7f80};
     end else if (zero) begin
       result_bf16 = 16'd0;
-    end else if (overflow) begin
-      result_bf16 = {sign, 15'h7f80};
+    end else if (saturate_bf16) begin
+      result_bf16 = {sign, 15'h7f7f};
     end else if (flush) begin
       result_bf16 = {sign, 15'd0};
     end else begin
-      result_bf16 = {sign, select_up ? high_up : high};
+      result_bf16 = {sign, high_rounded};
     end
   end
 
