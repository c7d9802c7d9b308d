--- a/tb/ssm_model_pkg.sv
+++ b/tb/ssm_model_pkg.sv
@@ -19,6 +19,17 @@
 
   typedef number_t [5:0] term_list_t;
 
+  // saturated results by kind, which the bench's saturate run counts
+  typedef enum int {
+    SATURATED_REAL,
+    SATURATED_IMAGINARY,
+    SATURATED_OUTPUT,
+    SATURATED_CARRY,
+    SATURATED_STATE
+  } saturation_t;
+
+  longint saturation_count[5];
+
   function automatic number_t decode_float(logic sign, logic [7:0] biased, logic [22:0] fraction, int fraction_bits);
     number_t result;
     result = '0;
@@ -89,7 +100,7 @@
     return !value.nan && !value.inf && !value.zero;
   endfunction
 
-  function automatic logic [31:0] fused_sum(term_list_t terms, int count);
+  function automatic logic [31:0] fused_sum(term_list_t terms, int count, saturation_t site);
     logic any_nan;
     logic positive_inf;
     logic negative_inf;
@@ -106,6 +117,7 @@
     int leading;
     int exponent;
     int shift;
+    logic carried;
 
     any_nan = 1'b0;
     positive_inf = 1'b0;
@@ -170,6 +182,7 @@
       end
     end
     exponent = leading + largest_exponent - WINDOW_BITS;
+    carried = 1'b0;
     if (leading > 23) begin
       shift = leading - 23;
       significand = magnitude >> shift;
@@ -181,14 +194,17 @@
       if (significand == (64'd1 << 24)) begin
         significand = significand >> 1;
         exponent += 1;
+        carried = 1'b1;
       end
     end else begin
       significand = magnitude << (23 - leading);
     end
 
-    // overflow to infinity, flush to zero
+    // overflow saturates to the largest finite value, flush to zero
     if (exponent > 127) begin
-      return {sign, 8'hFF, 23'd0};
+      saturation_count[site]++;
+      if (carried && exponent == 128) saturation_count[SATURATED_CARRY]++;
+      return {sign, 8'hFE, 23'h7F_FFFF};
     end
     if (exponent < -126) begin
       return {sign, 31'd0};
@@ -202,6 +218,10 @@
       return BF16_NAN;
     end
     rounded = {1'b0, value} + 33'h7FFF + 33'(value[16]);
+    if (value[30:23] != 8'hFF && rounded[30:23] == 8'hFF) begin
+      saturation_count[SATURATED_STATE]++;
+      return {value[31], 15'h7F7F};
+    end
     return rounded[31:16];
   endfunction
 
@@ -258,7 +278,7 @@
     imaginary_terms[4] = multiply(multiply(gamma_number, decode_e4m3(b[15:8])), x0);
     imaginary_terms[5] = multiply(multiply(gamma_number, decode_e4m3(b[31:24])), x1);
 
-    return {fused_sum(imaginary_terms, 6), fused_sum(real_terms, 6)};
+    return {fused_sum(imaginary_terms, 6, SATURATED_IMAGINARY), fused_sum(real_terms, 6, SATURATED_REAL)};
   endfunction
 
   // one pair of the output sum: partial + re(h') re(C) + im(h') im(C)
@@ -268,7 +288,7 @@
     terms[0] = decode_fp32(partial);
     terms[1] = multiply(decode_fp32(state[31:0]), decode_bf16(c[15:0]));
     terms[2] = multiply(decode_fp32(state[63:32]), decode_bf16(c[31:16]));
-    return fused_sum(terms, 3);
+    return fused_sum(terms, 3, SATURATED_OUTPUT);
   endfunction
 
   function automatic logic [31:0] round_state(logic [63:0] state);
