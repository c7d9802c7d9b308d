--- a/tb/ssm_bench_pkg.sv
+++ b/tb/ssm_bench_pkg.sv
@@ -106,7 +106,16 @@
     SPECIAL_CANCEL_SWEEP,
     SPECIAL_SIGN_SWEEP,
     SPECIAL_LEADING_SWEEP,
-    SPECIAL_RANDOM
+    SPECIAL_RANDOM,
+    SATURATE_REAL,
+    SATURATE_IMAGINARY,
+    SATURATE_OUTPUT,
+    SATURATE_CARRY,
+    SATURATE_STATE_ROUNDING,
+    SATURATE_CHAIN,
+    SATURATE_SPECIAL_UPDATE,
+    SATURATE_SPECIAL_OUTPUT,
+    SATURATE_FLUSH
   } special_kind_t;
 
   class value_source;
@@ -119,6 +128,7 @@
     logic [15:0] tile_magnitude[8];
     int limit_round;
     logic limit_zero_fraction;
+    logic negative;
 
     function new(random_source random, data_style_t style);
       this.random = random;
@@ -126,6 +136,7 @@
       this.kind = SPECIAL_MIXED;
       this.limit_round = -1;
       this.limit_zero_fraction = 1'b0;
+      this.negative = 1'b0;
     endfunction
 
     function void new_group(int tokens, special_kind_t requested);
@@ -331,6 +342,12 @@
         SPECIAL_LIMIT_SWEEP: return bf16_limit(limit_round + tile + 4 * t + (second ? 8 : 0));
         SPECIAL_SIGN_SWEEP: return tile_magnitude[tile];
         SPECIAL_LEADING_SWEEP: return 16'h3FFF;
+        SATURATE_REAL, SATURATE_IMAGINARY: return 16'h7E80;
+        SATURATE_CARRY: return second ? 16'h7300 : 16'h7B7F;
+        SATURATE_STATE_ROUNDING: return second ? 16'h7380 : 16'h7B00;
+        SATURATE_CHAIN: return (t == 0 || second) ? 16'h0000 : 16'h7F00;
+        SATURATE_SPECIAL_UPDATE: return second ? 16'h7E80 : 16'h3F80;
+        SATURATE_OUTPUT, SATURATE_SPECIAL_OUTPUT, SATURATE_FLUSH: return 16'h0000;
         default: return bf16_value(3);
       endcase
     endfunction
@@ -350,6 +367,17 @@
         SPECIAL_LIMIT_SWEEP: return random.chance(30) ? e4m3_limit() : e4m3_normal();
         SPECIAL_SIGN_SWEEP: return 8'h38;
         SPECIAL_LEADING_SWEEP: return 8'h3F;
+        SATURATE_REAL, SATURATE_IMAGINARY, SATURATE_OUTPUT, SATURATE_CHAIN, SATURATE_SPECIAL_UPDATE, SATURATE_SPECIAL_OUTPUT, SATURATE_FLUSH: return 8'h38;
+        SATURATE_CARRY: begin
+          if (slot == 0 && r == 0) return 8'h38;
+          if (slot == 0) return (q % 4 == 1) ? 8'h01 : (q % 4 == 2) ? 8'h81 : 8'h00;
+          return (r == 1 || q % 4 == 3) ? 8'h40 : 8'h38;
+        end
+        SATURATE_STATE_ROUNDING: begin
+          if (r == 1) return 8'h00;
+          if (slot == 0) return (q % 4 == 0) ? 8'h40 : 8'h38;
+          return (q % 4 < 2) ? 8'h38 : 8'h00;
+        end
         default: return e4m3_value();
       endcase
     endfunction
@@ -405,6 +433,176 @@
       endcase
     endfunction
 
+    function logic [15:0] bf16_small();
+      return {random.chance(50), 8'(random.range(120, 134)), 7'(random.bits32())};
+    endfunction
+
+    // C of 2^-126 that turns sign from pair to pair, so that the saturated parts of each two
+    // pairs cancel exactly, and keeps the sign of pair 30 at pair 31, so that y is twice the
+    // product of pair 30. A saturated value that is off by one unit in any pair shows in y.
+    function logic [15:0] alternating_projection(int n);
+      return {1'(n % 2 == 1 && n != 31), 15'h0080};
+    endfunction
+
+    // The real and imaginary cases overflow one part of h' in four ways, by pair: a rotation term
+    // of 3 x 2^127, a rotation term near 2^255, six terms of 2^126, and one input term of 2^128.
+    // The other part stays finite and is left out of the output sum.
+    function logic [127:0] saturate_part_pair(int n, logic imaginary);
+      logic [31:0] c;
+      logic [15:0] sign;
+      logic [7:0] one;
+      logic [7:0] four;
+      logic [31:0] a;
+      logic [31:0] b;
+      logic [31:0] b_prev;
+      sign = {negative, 15'd0};
+      one = {negative, 7'h38};
+      four = {negative, 7'h48};
+      a = 32'd0;
+      b = 32'd0;
+      b_prev = 32'd0;
+      case (n % 4)
+        0: a = imaginary ? {16'h4000 ^ sign, 16'h0000} : {16'h0000, 16'h4000 ^ sign};
+        1: a = imaginary ? {16'h7F40 ^ sign, 16'h0000} : {16'h0000, 16'h7F40 ^ sign};
+        2: begin
+          a = imaginary ? {16'h3F80 ^ sign, 16'h3F80 ^ sign} : {16'hBF80 ^ sign, 16'h3F80 ^ sign};
+          b = imaginary ? {one, 8'h00, one, 8'h00} : {8'h00, one, 8'h00, one};
+          b_prev = b;
+        end
+        default: b = imaginary ? {16'h0000, four, 8'h00} : {24'h00_0000, four};
+      endcase
+      c = imaginary ? {alternating_projection(n), 16'h0000} : {16'h0000, alternating_projection(n)};
+      return {b_prev, b, c, a};
+    endfunction
+
+    function logic [31:0] saturate_part_state(int n);
+      case (n % 4)
+        0: return {bf16_small(), 16'h7F40};
+        1: return {random.chance(50), 15'h3A80, 16'h7F40};
+        2: return 32'h7E80_7E80;
+        default: return {bf16_small(), bf16_small()};
+      endcase
+    endfunction
+
+    // The output case has C = 2^64 + 2^64 i and a = 1, and by chain slot a product of 2^130 in
+    // every pair, products of 1.5 x 2^126 that overflow at pair 2, products of 2^130 in pairs 0 to
+    // 3 and then of -2^122, which bring the saturated sum back, and sums that round up to 2^128
+    // at pair 1 through the rounding carry.
+    function logic [31:0] saturate_output_state(int n, int q);
+      logic [15:0] real_part;
+      logic [15:0] imaginary_part;
+      imaginary_part = 16'h0000;
+      case (q % 4)
+        0: real_part = 16'h6080;
+        1: real_part = 16'h5EC0;
+        2: real_part = (n < 4) ? 16'h6080 : 16'hDC80;
+        default: begin
+          real_part = (n == 0) ? 16'h5F7F : (n == 1) ? 16'h577F : 16'h0000;
+          imaginary_part = (n == 0) ? 16'h5B7F : (n == 1) ? 16'h5300 : 16'h0000;
+        end
+      endcase
+      return {imaginary_part ^ {negative, 15'd0}, real_part ^ {negative, 15'd0}};
+    endfunction
+
+    // The carry case sums Re h' = (2^128 - 2^120) + (2^120 - 2^112) + 2^112 - 2^103, which
+    // is 2^128 - 2^103, a tie that rounds up to 2^128. Chain slot 1 adds 127 units of 2^95
+    // after truncation and still rounds up, slot 2 takes them away and rounds down to
+    // 0x7F7FFFFF, and slot 3 has -2^104 for an exact 0x7F7FFFFF. Im h' is -Re h', and odd pairs
+    // negate both, so C = 2^-125 + 2^-126 i keeps its sign but at pair 31, and y is 2^-125 Re h'.
+    function logic [127:0] saturate_carry_pair(int n);
+      logic [7:0] flip;
+      flip = {n[0], 7'd0};
+      return {8'h81 ^ flip, 8'h01 ^ flip, 8'hB8 ^ flip, 8'h38 ^ flip,
+              8'hF8 ^ flip, 8'h78 ^ flip, 8'h38 ^ flip, 8'hB8 ^ flip,
+              1'(n == 31), 15'h0080, 1'(n == 31), 15'h0100, 32'h0000_3F80};
+    endfunction
+
+    // FP32 results at the top of the range by chain slot: 0x7F7FFFFF and 0x7F7F8000, whose BF16
+    // rounding carries into exponent 255, 0x7F7F7FFF just below that carry and the tie
+    // 0x7F7E8000, which rounds to even. Im h' is -Re h', and odd pairs negate both.
+    function logic [127:0] saturate_rounding_pair(int n);
+      logic [7:0] flip;
+      flip = {n[0], 7'd0};
+      return {16'h0000, 8'hB8 ^ flip, 8'h38 ^ flip, 16'h0000, 8'h38 ^ flip, 8'hB8 ^ flip, 1'(n == 31), 15'h0080, 1'(n == 31), 15'h0100, 32'h0000_3F80};
+    endfunction
+
+    // Token 0 doubles h to 3 x 2^127 and saturates. The later tokens take the saturated value
+    // through a of 1/2, 2, i, 0, 1 + i and -1, and through a = 1 with 2^127 added or taken away.
+    // Pairs 2j and 2j + 1 are equal, and y takes Re h' of the even j and Im h' of the odd j.
+    function logic [127:0] saturate_chain_pair(int n, int t);
+      logic [31:0] a;
+      logic [31:0] b_prev;
+      logic [31:0] c;
+      c = (n / 2 % 2 == 0) ? {16'h0000, alternating_projection(n)} : {alternating_projection(n), 16'h0000};
+      if (t == 0) return {64'd0, c, 32'h0000_4000};
+      b_prev = 32'd0;
+      case ((n / 2 + t) % 8)
+        0: a = 32'h0000_3F00;
+        1: a = 32'h0000_4000;
+        2: a = 32'h3F80_0000;
+        3: a = 32'h0000_0000;
+        4: a = 32'h3F80_3F80;
+        5: a = 32'h0000_BF80;
+        6: begin
+          a = 32'h0000_3F80;
+          b_prev = 32'h0000_3838;
+        end
+        default: begin
+          a = 32'h0000_3F80;
+          b_prev = 32'h0000_B8B8;
+        end
+      endcase
+      return {b_prev, 32'd0, c, a};
+    endfunction
+
+    // Every sum has an input term of 2^128 or -2^128. Pairs 0 to 3, 8 to 11 and so on add
+    // infinite and NaN state by chain slot, (inf, 1), (-inf, 1), (1, NaN) and (inf, inf), under
+    // a of 1, 1 + i, 1 - i and 2 + i/2 with a NaN in Re Bp0. The other pairs only saturate.
+    function logic [127:0] saturate_special_pair(int n);
+      logic [7:0] four;
+      logic [31:0] a;
+      four = n[4] ? 8'hC8 : 8'h48;
+      case (n % 4)
+        0: a = 32'h0000_3F80;
+        1: a = 32'h3F80_3F80;
+        2: a = 32'hBF80_3F80;
+        default: a = 32'h3F00_4000;
+      endcase
+      return {(n % 4 == 3) ? 32'h0000_387F : 32'd0, 16'h0000, four, four, 32'h0080_0080, a};
+    endfunction
+
+    function logic [31:0] saturate_special_state(int n, int q);
+      if (n[2]) return {bf16_small(), bf16_small()};
+      case (q % 4)
+        0: return 32'h3F80_7F80;
+        1: return 32'h3F80_FF80;
+        2: return {n[3] ? 16'hFFA0 : 16'h7FC1, 16'h3F80};
+        default: return 32'h7F80_7F80;
+      endcase
+    endfunction
+
+    // The output sums saturate from pair 0, and Re C is infinite at pairs 20 and 25. By chain
+    // slot that gives +inf, -inf, NaN from Re h' = 0 at pair 20, and NaN from -inf at pair 25.
+    function logic [31:0] saturate_special_output_state(int n, int q);
+      case (q % 4)
+        0: return 32'h0000_6080;
+        1: return 32'h0000_E080;
+        2: return (n == 20) ? 32'h0000_0000 : 32'h0000_6080;
+        default: return (n == 25) ? 32'h0000_E080 : 32'h0000_6080;
+      endcase
+    endfunction
+
+    // The flush case holds flush to zero as it was: h just above 2^-126 times a = 2^-n, so that
+    // pair n gives e = -126 - n down to -156, and pair 0 gives e = -252. Pair 31 leaves h as it
+    // is, and y = Re h' + Im h' of pair 31 flushes where the two parts have opposite signs.
+    function logic [127:0] saturate_flush_pair(int n);
+      return {64'd0, 32'h3F80_3F80, 16'h0000, 1'b0, 8'((n == 0) ? 1 : (n == 31) ? 127 : 127 - n), 7'd0};
+    endfunction
+
+    function logic [31:0] saturate_flush_state(int q);
+      return {q[1], 8'd1, 7'(16 + q), q[0], 8'd1, 7'(32 + q)};
+    endfunction
+
     // The cancellation sweep has Im C = -Re C and equal parts of h, so the two products of
     // pairs 1 to 31 cancel and the partial sum is left at a depth set by the state's exponent.
     function logic [127:0] pair_beat(int n, int t);
@@ -414,6 +612,15 @@
         SPECIAL_LEADING_SWEEP: return leading_sweep_pair(n);
         SPECIAL_TIE_SWEEP: return {32'h0000_3838, 32'h0000_3838, complex_value(2), 32'h0000_3F80};
         SPECIAL_LIMIT_SWEEP: return {limit_b(), limit_b(), limit_complex(2), limit_complex(1)};
+        SATURATE_REAL: return saturate_part_pair(n, 1'b0);
+        SATURATE_IMAGINARY: return saturate_part_pair(n, 1'b1);
+        SATURATE_OUTPUT: return {64'd0, 32'h5F80_5F80, 32'h0000_3F80};
+        SATURATE_CARRY: return saturate_carry_pair(n);
+        SATURATE_STATE_ROUNDING: return saturate_rounding_pair(n);
+        SATURATE_CHAIN: return saturate_chain_pair(n, t);
+        SATURATE_SPECIAL_UPDATE: return saturate_special_pair(n);
+        SATURATE_SPECIAL_OUTPUT: return {64'd0, (n == 20 || n == 25) ? 32'h5F80_7F80 : 32'h5F80_5F80, 32'h0000_3F80};
+        SATURATE_FLUSH: return saturate_flush_pair(n);
         SPECIAL_CANCEL_SWEEP: begin
           scale = {random.chance(50), 8'd127, 7'(random.bits32())};
           if (n == 0) return {64'd0, 16'h0000, scale, 32'h0000_3F80};
@@ -437,6 +644,17 @@
           return {random.chance(25), 8'(127 + tile_exponent[tile]), 7'(random.bits32()), part};
         end
         SPECIAL_LIMIT_SWEEP: return limit_complex(0);
+        SATURATE_REAL, SATURATE_IMAGINARY: return saturate_part_state(n);
+        SATURATE_OUTPUT: return saturate_output_state(n, q);
+        SATURATE_CARRY: return {16'hFF7F ^ {n[0], 15'd0}, 16'h7F7F ^ {n[0], 15'd0}};
+        SATURATE_STATE_ROUNDING: begin
+          part = ((q % 4 == 3) ? 16'h7F7E : 16'h7F7F) ^ {n[0], 15'd0};
+          return {part ^ 16'h8000, part};
+        end
+        SATURATE_CHAIN: return {1'((n / 2 + q) % 2), 8'(120 + (n / 2 + 3 * q) % 15), 7'((n / 2) * 37 + q * 11), 16'h7F40 ^ {q[0] ^ n[3], 15'd0}};
+        SATURATE_SPECIAL_UPDATE: return saturate_special_state(n, q);
+        SATURATE_SPECIAL_OUTPUT: return saturate_special_output_state(n, q);
+        SATURATE_FLUSH: return saturate_flush_state(q);
         SPECIAL_CANCEL_SWEEP: begin
           if (n == 0) return {random.chance(50), 8'd127, 7'(random.bits32()), random.chance(50), 8'd127, 7'(random.bits32())};
           part = {random.chance(50), 8'(127 + (n - 1 + 7 * q) % 32), 7'(random.bits32())};
@@ -478,6 +696,7 @@
     logic side_by_tile;
     logic [7:0] early_tiles;
     int early_after;
+    longint saturations[TILE_COUNT][5];
   endclass
 
   class session;
@@ -611,6 +830,7 @@
       ssm_group_model model;
       group_plan plan;
       int tokens;
+      longint saturations_before[5];
       int part_count;
       int part_of_tile[TILE_COUNT];
       operand_beat_t early_beats[$];
@@ -683,7 +903,11 @@
             end
             state_beats[tile].push_back('{data: model.state_in[beat], tokens: 3'(tokens), group: 16'(group)});
           end
+          saturations_before = saturation_count;
           model.run();
+          foreach (saturations_before[kind]) begin
+            plan.saturations[tile][kind] = saturation_count[kind] - saturations_before[kind];
+          end
           for (int beat = 0; beat < beats_per_group(); beat++) begin
             expected_state[tile].push_back(model.state_out[beat]);
           end
--- a/tb/ssm_cluster_tb.sv
+++ b/tb/ssm_cluster_tb.sv
@@ -465,6 +465,8 @@
         end else begin
           if (got_state !== expected_state[k][0]) begin
             report_error($sformatf("tile %0d state beat %0d (group %0d beat %0d, K = %0d) expected %h got %h", k, state_out_count[k], expected_group[k][0], expected_beat[k][0], group_tokens[expected_group[k][0]], expected_state[k][0], got_state));
+          end else begin
+            note_state(k, expected_group[k][0], got_state);
           end
           void'(expected_state[k].pop_front());
           void'(expected_group[k].pop_front());
@@ -486,6 +488,8 @@
         end else begin
           if (got_output !== expected_output[k][0]) begin
             report_error($sformatf("tile %0d output %0d (group %0d, t %0d, q %0d) expected %h got %h", k, output_count[k], output_group[k], output_index[k] / (4 * LANES), output_index[k] % (4 * LANES), expected_output[k][0], got_output));
+          end else begin
+            note_output(k, output_group[k], output_index[k] % (4 * LANES), got_output);
           end
           void'(expected_output[k].pop_front());
         end
@@ -1155,6 +1159,121 @@
     wait_idle();
   endtask
 
+  // Saturate run: each case's group, and the results of each class that matched the model, by
+  // case, tile and lane. Classes are the largest finite values, the infinities, the NaN and the
+  // zeros.
+  localparam int SATURATE_CASES = 14;
+  localparam int RESULT_CLASSES = 7;
+  int group_case[MAX_GROUPS] = '{default: -1};
+  int seen_state[SATURATE_CASES][TILES][LANES][RESULT_CLASSES];
+  int seen_output[SATURATE_CASES][TILES][LANES][RESULT_CLASSES];
+  string class_names[RESULT_CLASSES] = '{"+max", "-max", "+inf", "-inf", "NaN", "+0", "-0"};
+  string saturation_names[5] = '{"real", "imaginary", "output", "carry", "state rounding"};
+
+  function automatic int state_class(logic [15:0] value);
+    case (value)
+      16'h7F7F: return 0;
+      16'hFF7F: return 1;
+      16'h7F80: return 2;
+      16'hFF80: return 3;
+      BF16_NAN: return 4;
+      16'h0000: return 5;
+      16'h8000: return 6;
+      default: return -1;
+    endcase
+  endfunction
+
+  function automatic int output_class(logic [31:0] value);
+    case (value)
+      32'h7F7F_FFFF: return 0;
+      32'hFF7F_FFFF: return 1;
+      32'h7F80_0000: return 2;
+      32'hFF80_0000: return 3;
+      FP32_NAN: return 4;
+      32'h0000_0000: return 5;
+      32'h8000_0000: return 6;
+      default: return -1;
+    endcase
+  endfunction
+
+  // element i of a state beat belongs to lane i % LANES, column q to lane q / 4
+  task automatic note_state(int k, int group, logic [127:0] data);
+    int index;
+    int result_class;
+    if (group < 0 || group >= MAX_GROUPS || group_case[group] < 0) return;
+    index = group_case[group];
+    for (int half = 0; half < 8; half++) begin
+      result_class = state_class(data[16 * half +: 16]);
+      if (result_class >= 0) seen_state[index][k][(half / 2) % LANES][result_class]++;
+    end
+  endtask
+
+  task automatic note_output(int k, int group, int column, logic [31:0] data);
+    int result_class;
+    if (group < 0 || group >= MAX_GROUPS || group_case[group] < 0) return;
+    result_class = output_class(data);
+    if (result_class >= 0) seen_output[group_case[group]][k][column / 4][result_class]++;
+  endtask
+
+  // One directed case on every tile and lane. The model must saturate each kind of sum in
+  // model_kinds on every tile and none in model_absent, and every lane of every tile must return
+  // each class of state_classes and output_classes, with its results checked against the model.
+  task automatic saturate_case(int index, string name, special_kind_t kind, int tokens, logic negative, logic [4:0] model_kinds, logic [4:0] model_absent, logic [6:0] state_classes, logic [6:0] output_classes);
+    session traffic;
+    group_plan plan;
+    int state_total[RESULT_CLASSES];
+    int output_total[RESULT_CLASSES];
+    traffic = new(LANES, random, DATA_SPECIAL);
+    traffic.values.negative = negative;
+    plan = traffic.add_group(tokens);
+    plan.special = kind;
+    traffic.build();
+    $display("saturate case %s: K = %0d, saturations in the model on tile 0: real %0d, imaginary %0d, output %0d, by the rounding carry %0d, state rounding %0d", name, tokens, plan.saturations[0][0], plan.saturations[0][1], plan.saturations[0][2], plan.saturations[0][3], plan.saturations[0][4]);
+    $display("saturate case %s: tile 0 expects state beat 0 %h and output 0 %h", name, traffic.expected_state[0][0], traffic.expected_output[0][0]);
+    for (int k = 0; k < TILES; k++) begin
+      for (int sum = 0; sum < 5; sum++) begin
+        if (model_kinds[sum] && plan.saturations[k][sum] == 0) report_error($sformatf("saturate case %s: the model saturates no %s sum on tile %0d", name, saturation_names[sum], k));
+        if (model_absent[sum] && plan.saturations[k][sum] != 0) report_error($sformatf("saturate case %s: the model saturates %0d %s sums on tile %0d, expected none", name, plan.saturations[k][sum], saturation_names[sum], k));
+      end
+    end
+    group_case[group_base] = index;
+    load_session(traffic);
+    wait_idle();
+
+    state_total = '{default: 0};
+    output_total = '{default: 0};
+    for (int k = 0; k < TILES; k++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        for (int c = 0; c < RESULT_CLASSES; c++) begin
+          state_total[c] += seen_state[index][k][lane][c];
+          output_total[c] += seen_output[index][k][lane][c];
+          if (state_classes[c] && seen_state[index][k][lane][c] == 0) report_error($sformatf("saturate case %s: tile %0d lane %0d returned no state part of %s", name, k, lane, class_names[c]));
+          if (output_classes[c] && seen_output[index][k][lane][c] == 0) report_error($sformatf("saturate case %s: tile %0d lane %0d returned no output of %s", name, k, lane, class_names[c]));
+        end
+      end
+    end
+    $display("saturate case %s: state parts seen +max %0d, -max %0d, +inf %0d, -inf %0d, NaN %0d, +0 %0d, -0 %0d", name, state_total[0], state_total[1], state_total[2], state_total[3], state_total[4], state_total[5], state_total[6]);
+    $display("saturate case %s: outputs seen +max %0d, -max %0d, +inf %0d, -inf %0d, NaN %0d, +0 %0d, -0 %0d", name, output_total[0], output_total[1], output_total[2], output_total[3], output_total[4], output_total[5], output_total[6]);
+  endtask
+
+  // masks: model sums {state rounding, carry, output, imaginary, real}, classes {-0, +0, NaN, -inf, +inf, -max, +max}
+  task automatic run_saturate();
+    saturate_case(0, "real_positive", SATURATE_REAL, 1, 1'b0, 5'b00001, 5'b00000, 7'b0000001, 7'b0000000);
+    saturate_case(1, "real_negative", SATURATE_REAL, 1, 1'b1, 5'b00001, 5'b00000, 7'b0000010, 7'b0000000);
+    saturate_case(2, "imaginary_positive", SATURATE_IMAGINARY, 1, 1'b0, 5'b00010, 5'b00000, 7'b0000001, 7'b0000000);
+    saturate_case(3, "imaginary_negative", SATURATE_IMAGINARY, 1, 1'b1, 5'b00010, 5'b00000, 7'b0000010, 7'b0000000);
+    saturate_case(4, "output_positive", SATURATE_OUTPUT, 1, 1'b0, 5'b01100, 5'b00011, 7'b0000000, 7'b0000001);
+    saturate_case(5, "output_negative", SATURATE_OUTPUT, 1, 1'b1, 5'b01100, 5'b00011, 7'b0000000, 7'b0000010);
+    saturate_case(6, "rounding_carry", SATURATE_CARRY, 1, 1'b0, 5'b11011, 5'b00000, 7'b0000011, 7'b0000000);
+    saturate_case(7, "state_rounding", SATURATE_STATE_ROUNDING, 1, 1'b0, 5'b10000, 5'b00111, 7'b0000011, 7'b0000000);
+    saturate_case(8, "chain_k2", SATURATE_CHAIN, 2, 1'b0, 5'b00001, 5'b00000, 7'b0000011, 7'b0000000);
+    saturate_case(9, "chain_k3", SATURATE_CHAIN, 3, 1'b0, 5'b00001, 5'b00000, 7'b0000011, 7'b0000000);
+    saturate_case(10, "chain_k4", SATURATE_CHAIN, 4, 1'b0, 5'b00001, 5'b00000, 7'b0000011, 7'b0000000);
+    saturate_case(11, "special_update", SATURATE_SPECIAL_UPDATE, 1, 1'b0, 5'b00011, 5'b00000, 7'b0011111, 7'b0000000);
+    saturate_case(12, "special_output", SATURATE_SPECIAL_OUTPUT, 1, 1'b0, 5'b00100, 5'b00000, 7'b0000000, 7'b0011100);
+    saturate_case(13, "flush_to_zero", SATURATE_FLUSH, 1, 1'b0, 5'b00000, 5'b11111, 7'b1100000, 7'b1100000);
+  endtask
+
   task automatic background_reads(int count);
     axi_result_t result;
     logic [11:0] address;
@@ -1941,6 +2060,7 @@
       "crossing": run_crossing();
       "queue_room": run_queue_room();
       "dense_order": run_dense_order();
+      "saturate": run_saturate();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
