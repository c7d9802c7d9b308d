`timescale 1ns/1ps

// One lane at K = 2 with a six-term update sum whose leading one is at bit 37 of the
// magnitude, so that the rounding has no leading zero, a guard bit of 1 and bit 12 as the
// only sticky bit. All six terms are positive at one exponent near their largest values:
// the input terms are 1.9921875 x 1.875 x 1.875 and the rotation terms 1.9921875 times the
// FP32 state of token 0, whose low bits are searched for with the reference model.
module ssm_lane_round_tb;
  import ssm_model_pkg::*;

  localparam int PAIRS = 32;
  localparam int COLUMNS = 4;
  localparam int TOKENS = 2;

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

  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam logic [15:0] BF16_LARGEST_SIGNIFICAND = 16'h3FFF;
  localparam logic [7:0]  E4M3_LARGEST_SIGNIFICAND = 8'h3F;

  logic [31:0] a[PAIRS][TOKENS];
  logic [31:0] c[PAIRS][TOKENS];
  logic [31:0] b[PAIRS][TOKENS];
  logic [31:0] b_prev[PAIRS][TOKENS];
  logic [15:0] x[TOKENS + 1][COLUMNS];
  logic [15:0] beta[TOKENS];
  logic [15:0] gamma[TOKENS];
  logic [31:0] state_in[PAIRS][COLUMNS];
  logic [63:0] state[PAIRS][COLUMNS][TOKENS];

  logic [31:0] expected_result[$];
  logic [35:0] expected_output[$];
  int errors = 0;
  int outputs = 0;
  int results = 0;
  int reached = 0;

  // the exact six-term sum of token 1, pair 0, column 0, in units of 2^-32
  function automatic longint token1_sum(logic [63:0] h);
    longint hr;
    longint hi;
    hr = longint'({1'b1, h[22:0]});
    hi = longint'({1'b1, h[54:32]});
    return 64'd1020 * (hr + hi) + 64'd4 * 64'd57375 * (64'd1 << 19);
  endfunction

  function automatic logic wanted(logic [63:0] h);
    longint sum;
    if (h[30:23] != 8'd127 || h[62:55] != 8'd127 || h[31] || h[63]) return 1'b0;
    sum = token1_sum(h);
    return sum[37] && sum[38 +: 2] == 2'd0 && sum[14:0] == 15'h3000;
  endfunction

  task automatic build_group();
    logic [63:0] current;
    int trials;

    // pairs 1 to 31 hold zero states and zero operands, and only pair 0 has C
    for (int n = 0; n < PAIRS; n++) begin
      for (int t = 0; t < TOKENS; t++) begin
        a[n][t] = '0;
        b[n][t] = '0;
        b_prev[n][t] = '0;
        c[n][t] = '0;
      end
      for (int q = 0; q < COLUMNS; q++) state_in[n][q] = '0;
    end
    for (int t = 0; t < TOKENS; t++) c[0][t] = {16'd0, BF16_ONE};

    // token 1: a = 1.9921875 - 1.9921875i, so that both rotation terms of the real sum are
    // positive, and every weight, B and x at its largest significand with exponent 0
    a[0][1] = {16'h8000 | BF16_LARGEST_SIGNIFICAND, BF16_LARGEST_SIGNIFICAND};
    beta[1] = BF16_LARGEST_SIGNIFICAND;
    gamma[1] = BF16_LARGEST_SIGNIFICAND;
    b[0][1] = {4{E4M3_LARGEST_SIGNIFICAND}};
    b_prev[0][1] = {4{E4M3_LARGEST_SIGNIFICAND}};
    for (int q = 0; q < COLUMNS; q++) begin
      x[1][q] = {2{E4M3_LARGEST_SIGNIFICAND}};
      x[2][q] = {2{E4M3_LARGEST_SIGNIFICAND}};
    end

    // token 0: a = 1, a state in [1, 1.5) and a small input term that fills the low bits
    a[0][0] = {16'd0, BF16_ONE};
    gamma[0] = '0;
    trials = 0;
    do begin
      trials++;
      state_in[0][0] = {9'b0_0111_1111, 7'($urandom()), 9'b0_0111_1111, 7'($urandom())} & 32'hFFBF_FFBF;
      beta[0] = {9'b0_0111_0101, 7'($urandom())};
      b_prev[0][0] = {8'($urandom_range(56, 8)), 8'($urandom_range(56, 8)),
                      8'($urandom_range(56, 8)), 8'($urandom_range(56, 8))};
      for (int q = 0; q < COLUMNS; q++) x[0][q] = {8'($urandom_range(56, 8)), 8'($urandom_range(56, 8))};
      current = update_element({widen_bf16(state_in[0][0][31:16]), widen_bf16(state_in[0][0][15:0])},
                               a[0][0], b[0][0], b_prev[0][0], x[1][0], x[0][0], beta[0], gamma[0]);
    end while (!wanted(current) && trials < 1000000);
    if (!wanted(current)) begin
      $display("ERROR no token 0 state found for the case after %0d trials", trials);
      errors++;
    end
    $display("token 0 state %h after %0d trials, token 1 sum %h", current, trials, token1_sum(current));

    for (int n = 0; n < PAIRS; n++) begin
      for (int q = 0; q < COLUMNS; q++) begin
        current = {widen_bf16(state_in[n][q][31:16]), widen_bf16(state_in[n][q][15:0])};
        for (int t = 0; t < TOKENS; t++) begin
          current = update_element(current, a[n][t], b[n][t], b_prev[n][t], x[t + 1][q], x[t][q], beta[t], gamma[t]);
          state[n][q][t] = current;
        end
      end
    end
    $display("token 1 state of pair 0, column 0: %h", state[0][0][1]);
    for (int t = 0; t < TOKENS; t++) begin
      for (int q = 0; q < COLUMNS; q++) begin
        logic [31:0] partial;
        partial = 32'd0;
        for (int n = 0; n < PAIRS; n++) partial = accumulate_output(partial, state[n][q][t], c[n][t]);
        expected_output.push_back({2'(t), 2'(q), partial});
      end
    end
  endtask

  // the sequencer's order: pair, token, column
  task automatic issue_group();
    for (int n = 0; n < PAIRS; n++) begin
      for (int t = 0; t < TOKENS; t++) begin
        for (int q = 0; q < COLUMNS; q++) begin
          issue_valid <= 1'b1;
          issue_new <= (t == 0);
          issue_state <= (t == 0) ? state_in[n][q] : 32'($urandom());
          issue_token <= 2'(t);
          issue_column <= 2'(q);
          issue_last_token <= (t == TOKENS - 1);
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
          if (t == TOKENS - 1) expected_result.push_back(round_state(state[n][q][t]));
          @(posedge clk);
        end
      end
    end
    issue_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      results++;
      if (expected_result.size() == 0 || result_state !== expected_result[0]) begin
        $display("ERROR bf16 state %h, expected %h", result_state, expected_result.size() ? expected_result[0] : 'x);
        errors++;
      end
      if (expected_result.size()) void'(expected_result.pop_front());
    end
    if (rst_n && y_valid) begin
      outputs++;
      if (expected_output.size() == 0 || {y_token, y_column, y_value} !== expected_output[0]) begin
        $display("ERROR output token %0d column %0d value %h, expected %h", y_token, y_column, y_value,
                 expected_output.size() ? expected_output[0] : 'x);
        errors++;
      end
      if (expected_output.size()) void'(expected_output.pop_front());
    end
  end

  // the case is counted where the real sum's rounding sees it
  always @(posedge clk) begin
    if (rst_n && dut.loop3_valid && dut.loop3_leading_zeros[0] == 6'd0
        && dut.loop3_magnitude[0][14:0] == 15'h3000) begin
      reached++;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    build_group();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    issue_group();
    repeat (40) @(posedge clk);

    if (expected_result.size() != 0 || expected_output.size() != 0) begin
      $display("ERROR results missing: %0d bf16 states, %0d outputs", expected_result.size(), expected_output.size());
      errors++;
    end
    if (reached != 1) begin
      $display("ERROR the rounding saw the case %0d times, not once", reached);
      errors++;
    end
    $display("bf16 states checked %0d, outputs checked %0d, case reached %0d", results, outputs, reached);
    if (errors == 0) $display("LANE ROUND PASS");
    else $error("LANE ROUND FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
