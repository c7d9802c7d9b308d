`timescale 1ns/1ps

module ssm_lane_tb;
  import ssm_model_pkg::*;

  localparam int PAIRS = 32;
  localparam int COLUMNS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue_valid = 1'b0;
  logic        issue_new = 1'b0;
  logic [31:0] issue_state = '0;
  logic [1:0]  issue_token = '0;
  logic [1:0]  issue_column = '0;
  logic        issue_last_token = 1'b0;
  logic        issue_first_pair = 1'b0;
  logic        issue_last_pair = 1'b0;
  logic [31:0] issue_a = '0;
  logic [31:0] issue_c = '0;
  logic [31:0] issue_b = '0;
  logic [31:0] issue_b_prev = '0;
  logic [15:0] issue_x = '0;
  logic [15:0] issue_x_prev = '0;
  logic [15:0] issue_beta = '0;
  logic [15:0] issue_gamma = '0;
  logic        result_valid;
  logic [31:0] result_state;
  logic        y_valid;
  logic [1:0]  y_token;
  logic [1:0]  y_column;
  logic [31:0] y_value;
  logic        busy;

  ssm_lane dut (.*);

  always #0.4165 clk = !clk;

  // operand pools from the case files, drawn beside the random values
  logic [15:0] bf16_pool [64];
  logic [7:0]  e4m3_pool [32];
  int          bf16_pool_size;
  int          e4m3_pool_size;

  // expected results in the order in which the lane gives them
  logic [63:0] expected_state[$];
  logic [31:0] expected_result[$];
  logic [35:0] expected_output[$];

  int errors = 0;
  int updates = 0;
  int outputs = 0;
  int states = 0;
  int narrow_percent = 50;
  logic specials = 1'b0;
  int cancel_percent = 10;

  // rounding cases seen at the three roundings of the lane
  int seen_tie_even = 0;
  int seen_tie_odd = 0;
  int seen_overflow = 0;
  int seen_flush = 0;
  int seen_zero_sum = 0;
  int seen_cancel = 0;
  int seen_carry_out = 0;
  int seen_nan = 0;
  int seen_infinite = 0;
  int seen_output_tie = 0;
  int seen_output_cancel = 0;

  function automatic logic [15:0] random_bf16(int center);
    int pick;
    int biased;
    logic [7:0] exponent;
    pick = $urandom_range(99);
    if (specials && pick < 3 && bf16_pool_size > 0) begin
      return bf16_pool[$urandom_range(bf16_pool_size - 1)];
    end else if (specials && pick < 5) begin
      return 16'($urandom());
    end else if (pick < 7) begin
      return {1'($urandom()), 8'd0, 7'($urandom())};
    end
    biased = center + int'($urandom_range(12)) - 6;
    exponent = (biased < 1) ? 8'd1 : (biased > 254) ? 8'd254 : 8'(biased);
    // few fraction bits give exact ties in the sums
    if ($urandom_range(99) < narrow_percent) begin
      return {1'($urandom()), exponent, 7'($urandom()) & 7'h70};
    end
    return {1'($urandom()), exponent, 7'($urandom())};
  endfunction

  function automatic logic [7:0] random_e4m3();
    int pick;
    logic [7:0] value;
    pick = $urandom_range(99);
    if (pick < 4 && e4m3_pool_size > 0) begin
      value = e4m3_pool[$urandom_range(e4m3_pool_size - 1)];
    end else if (pick < 10) begin
      value = {1'($urandom()), 4'd0, 3'($urandom())};
    end else if (pick < 14) begin
      value = {1'($urandom()), 7'd0};
    end else if (specials && pick < 15) begin
      value = 8'h7f | {1'($urandom()), 7'd0};
    end else begin
      value = 8'($urandom());
    end
    // NaN only in groups with special values
    if (!specials && value[6:0] == 7'h7f) begin
      value[0] = 1'b0;
    end
    return value;
  endfunction

  function automatic logic [31:0] random_pair_bf16(int center);
    return {random_bf16(center), random_bf16(center)};
  endfunction

  task automatic run_group(int tokens, int center, logic powers);
    logic [31:0] a[PAIRS][4];
    logic [31:0] c[PAIRS][4];
    logic [31:0] b[PAIRS][4];
    logic [31:0] b_prev[PAIRS][4];
    logic [15:0] x[5][COLUMNS];
    logic [15:0] beta[4];
    logic [15:0] gamma[4];
    logic [31:0] state_in[PAIRS][COLUMNS];
    logic [63:0] state[PAIRS][COLUMNS][4];
    logic [63:0] current;
    logic [31:0] partial;
    int weight_center;

    // weights far below the rotation reach the sticky bits only, near it they cancel
    weight_center = center + $signed($urandom_range(40)) - 30;
    for (int t = 0; t < 4; t++) begin
      beta[t] = random_bf16(weight_center);
      gamma[t] = random_bf16(weight_center);
    end
    for (int s = 0; s < 5; s++) begin
      for (int q = 0; q < COLUMNS; q++) begin
        x[s][q] = {random_e4m3(), random_e4m3()};
      end
    end
    // Powers of two with a tiny negative remainder round up to the next power, which
    // carries out of the significand.
    if (powers) begin
      for (int t = 0; t < 4; t++) begin
        beta[t] = random_bf16(center - 27);
        gamma[t] = random_bf16(center - 27);
      end
    end
    for (int n = 0; n < PAIRS; n++) begin
      for (int t = 0; t < 4; t++) begin
        a[n][t] = random_pair_bf16(127);
        if (powers) begin
          a[n][t] = {16'd0, 1'($urandom()), 8'($urandom_range(124, 130)), 7'd0};
        end
        c[n][t] = random_pair_bf16(127);
        b[n][t] = {random_e4m3(), random_e4m3(), random_e4m3(), random_e4m3()};
        b_prev[n][t] = {random_e4m3(), random_e4m3(), random_e4m3(), random_e4m3()};
        // equal real and imaginary parts cancel the real sum's rotation terms
        if ($urandom_range(99) < cancel_percent) begin
          a[n][t][31:16] = a[n][t][15:0];
        end
      end
      for (int q = 0; q < COLUMNS; q++) begin
        state_in[n][q] = random_pair_bf16(center);
        if ($urandom_range(99) < cancel_percent) begin
          state_in[n][q][31:16] = state_in[n][q][15:0] ^ 16'($urandom_range(1));
        end
        if (powers) begin
          state_in[n][q] &= 32'hff80_ff80;
        end
        // a zero state leaves the input terms alone in the sum
        if ($urandom_range(99) < 8) begin
          state_in[n][q] &= 32'h8000_8000;
        end
      end
    end

    // the model, token by token
    for (int n = 0; n < PAIRS; n++) begin
      for (int q = 0; q < COLUMNS; q++) begin
        current = {widen_bf16(state_in[n][q][31:16]), widen_bf16(state_in[n][q][15:0])};
        for (int t = 0; t < tokens; t++) begin
          current = update_element(current, a[n][t], b[n][t], b_prev[n][t], x[t + 1][q], x[t][q], beta[t], gamma[t]);
          state[n][q][t] = current;
        end
      end
    end

    // outputs in the order of the last pair's issue
    for (int t = 0; t < tokens; t++) begin
      for (int q = 0; q < COLUMNS; q++) begin
        partial = 32'd0;
        for (int n = 0; n < PAIRS; n++) begin
          partial = accumulate_output(partial, state[n][q][t], c[n][t]);
        end
        expected_output.push_back({2'(t), 2'(q), partial});
      end
    end

    // issue in the sequencer's order: pair, token, column
    for (int n = 0; n < PAIRS; n++) begin
      for (int t = 0; t < tokens; t++) begin
        for (int q = 0; q < COLUMNS; q++) begin
          issue_valid <= 1'b1;
          issue_new <= (t == 0);
          issue_state <= (t == 0) ? state_in[n][q] : 32'($urandom());
          issue_token <= 2'(t);
          issue_column <= 2'(q);
          issue_last_token <= (t == tokens - 1);
          issue_first_pair <= (n == 0);
          issue_last_pair <= (n == PAIRS - 1);
          issue_a <= a[n][t];
          issue_c <= c[n][t];
          issue_b <= b[n][t];
          issue_b_prev <= b_prev[n][t];
          issue_x <= x[t + 1][q];
          issue_x_prev <= x[t][q];
          issue_beta <= beta[t];
          issue_gamma <= gamma[t];
          expected_state.push_back(state[n][q][t]);
          if (t == tokens - 1) begin
            expected_result.push_back(round_state(state[n][q][t]));
          end
          updates++;
          @(posedge clk);
        end
      end
      // idle cycles between pairs, with random operands on the issue port
      issue_valid <= 1'b0;
      issue_a <= 32'($urandom());
      repeat ($urandom_range(3) == 0 ? $urandom_range(1, 3) : 0) @(posedge clk);
    end
    issue_valid <= 1'b0;

  endtask

  // every token's fp32 state at loop stage 4, the bf16 state and the outputs
  always @(posedge clk) begin
    if (rst_n && dut.loop4_valid) begin
      if (expected_state.size() == 0) begin
        $error("loop stage 4 valid with no update expected");
        errors++;
      end else begin
        logic [63:0] expected;
        expected = expected_state.pop_front();
        if ({dut.loop4_state[1], dut.loop4_state[0]} !== expected) begin
          if (errors < 20) begin
            $display("ERROR fp32 state %h, expected %h", {dut.loop4_state[1], dut.loop4_state[0]}, expected);
          end
          errors++;
        end
        states++;
      end
    end
    if (rst_n && result_valid) begin
      if (expected_result.size() == 0) begin
        $error("bf16 state with none expected");
        errors++;
      end else begin
        logic [31:0] expected;
        expected = expected_result.pop_front();
        if (result_state !== expected) begin
          if (errors < 20) begin
            $display("ERROR bf16 state %h, expected %h", result_state, expected);
          end
          errors++;
        end
      end
    end
    if (rst_n && y_valid) begin
      if (expected_output.size() == 0) begin
        $error("output with none expected");
        errors++;
      end else begin
        logic [35:0] expected;
        expected = expected_output.pop_front();
        if ({y_token, y_column, y_value} !== expected) begin
          if (errors < 20) begin
            $display("ERROR output token %0d column %0d value %h, expected token %0d column %0d value %h",
                     y_token, y_column, y_value, expected[35:34], expected[33:32], expected[31:0]);
          end
          errors++;
        end
        outputs++;
      end
    end
  end

  // rounding cases, read at the rounding stage
  always @(posedge clk) begin
    if (rst_n && dut.loop3_valid) begin
      for (int part = 0; part < 2; part++) begin
        logic nan;
        logic infinite;
        logic zero;
        logic [5:0] leading;
        logic [37:0] magnitude;
        logic [31:0] result;
        nan = dut.loop3_nan[part];
        infinite = dut.loop3_infinite[part];
        zero = dut.loop3_zero[part];
        leading = dut.loop3_leading_zeros[part];
        magnitude = dut.loop3_magnitude[part];
        result = dut.round_result[part];
        if (nan) seen_nan++;
        else if (infinite) seen_infinite++;
        else if (zero) seen_zero_sum++;
        else begin
          logic [37:0] normalized;
          normalized = magnitude << leading;
          if (normalized[13] && normalized[12:0] == 13'd0) begin
            if (normalized[14]) seen_tie_odd++;
            else seen_tie_even++;
          end
          if (leading >= 6'd12) seen_cancel++;
          if (normalized[13] && normalized[37:14] == 24'hffffff) seen_carry_out++;
          if (result[30:23] == 8'hff) seen_overflow++;
          if (result[30:0] == 31'd0) seen_flush++;
        end
      end
    end
    if (rst_n && dut.sum3_valid && !dut.sum3_nan && !dut.sum3_infinite && !dut.sum3_zero) begin
      logic [37:0] normalized;
      normalized = dut.sum3_magnitude << dut.sum3_leading_zeros;
      if (normalized[13] && normalized[12:0] == 13'd0) seen_output_tie++;
      if (dut.sum3_leading_zeros >= 6'd8) seen_output_cancel++;
    end
  end

  initial begin
    int seed;
    int groups;
    int center;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("groups=%d", groups)) groups = 64;
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) bf16_pool[i] = 'x;
    for (int i = 0; i < 32; i++) e4m3_pool[i] = 'x;
    $readmemh("tests/cases/lane_bf16_values.hex", bf16_pool);
    $readmemh("tests/cases/lane_e4m3_values.hex", e4m3_pool);
    bf16_pool_size = 0;
    while (bf16_pool_size < 64 && !$isunknown(bf16_pool[bf16_pool_size])) bf16_pool_size++;
    e4m3_pool_size = 0;
    while (e4m3_pool_size < 32 && !$isunknown(e4m3_pool[e4m3_pool_size])) e4m3_pool_size++;
    if (bf16_pool_size == 0 || e4m3_pool_size == 0) begin
      $display("ERROR operand case files missing or empty");
      $display("LANE FAIL");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // state exponents from the middle of the range out to both ends
    for (int g = 0; g < groups; g++) begin
      case (g % 5)
        0, 4: center = 127;
        1: center = $urandom_range(20, 240);
        2: center = $urandom_range(1, 12);
        default: center = $urandom_range(244, 254);
      endcase
      specials = (g % 3 == 2);
      run_group(1 + (g % 4), center, g % 5 == 4);
      repeat ($urandom_range(4)) @(posedge clk);
    end
    repeat (16) @(posedge clk);

    if (expected_state.size() != 0 || expected_result.size() != 0 || expected_output.size() != 0) begin
      $display("ERROR results missing: %0d fp32 states, %0d bf16 states, %0d outputs",
               expected_state.size(), expected_result.size(), expected_output.size());
      errors++;
    end
    $display("seed %0d groups %0d updates %0d fp32 states checked %0d outputs checked %0d", seed, groups, updates, states, outputs);
    $display("rounding cases: ties to even %0d, ties to odd %0d, carry out %0d, overflow %0d, flush %0d, zero sums %0d, cancellation %0d, nan %0d, infinity %0d",
             seen_tie_even, seen_tie_odd, seen_carry_out, seen_overflow, seen_flush, seen_zero_sum, seen_cancel, seen_nan, seen_infinite);
    $display("output sum cases: ties %0d, cancellation %0d", seen_output_tie, seen_output_cancel);
    if (seen_tie_even == 0 || seen_tie_odd == 0 || seen_carry_out == 0 || seen_overflow == 0 || seen_flush == 0
        || seen_zero_sum == 0 || seen_cancel == 0 || seen_nan == 0 || seen_infinite == 0
        || seen_output_tie == 0 || seen_output_cancel == 0) begin
      $display("ERROR a rounding case was never reached");
      errors++;
    end
    if (errors == 0) $display("LANE PASS");
    else $display("LANE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
