module ssm_lane
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic        issue_new,
  input  logic [31:0] issue_state,
  input  logic [1:0]  issue_token,
  input  logic [1:0]  issue_column,
  input  logic        issue_last_token,
  input  logic        issue_first_pair,
  input  logic        issue_last_pair,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_c,
  input  logic [31:0] issue_b,
  input  logic [31:0] issue_b_prev,
  input  logic [15:0] issue_x,
  input  logic [15:0] issue_x_prev,
  input  logic [15:0] issue_beta,
  input  logic [15:0] issue_gamma,
  output logic        result_valid,
  output logic [31:0] result_state,
  output logic        y_valid,
  output logic [1:0]  y_token,
  output logic [1:0]  y_column,
  output logic [31:0] y_value,
  output logic        busy
);

  localparam int BANK_ENTRIES = COLUMNS_PER_LANE * MAX_TOKENS;

  // loop stage 1 products and alignment distances
  logic [31:0]            state_real;
  logic [31:0]            state_imag;
  logic [1:0][1:0][31:0]  update_rotation;
  logic [1:0][3:0][15:0]  update_input;
  logic [1:0][5:0][5:0]   update_shift;
  logic [1:0][5:0]        update_kill;
  logic [1:0][5:0]        update_negate;
  logic [1:0][1:0]        update_units;
  logic [1:0]             update_flip;
  logic [1:0][9:0]        update_exponent_max;
  logic [1:0]             update_nan;
  logic [1:0]             update_infinite;
  logic [1:0]             update_infinite_sign;

  logic                   loop1_valid;
  logic [1:0][1:0][31:0]  loop1_rotation;
  logic [1:0][3:0][15:0]  loop1_input;
  logic [1:0][5:0][5:0]   loop1_shift;
  logic [1:0][5:0]        loop1_kill;
  logic [1:0][5:0]        loop1_negate;
  logic [1:0][1:0]        loop1_units;
  logic [1:0]             loop1_flip;
  logic [1:0][9:0]        loop1_exponent_max;
  logic [1:0]             loop1_nan;
  logic [1:0]             loop1_infinite;
  logic [1:0]             loop1_infinite_sign;
  logic [31:0]            loop1_c;
  logic [1:0]             loop1_token;
  logic [1:0]             loop1_column;
  logic                   loop1_last_token;
  logic                   loop1_first_pair;
  logic                   loop1_last_pair;

  // loop stage 2 alignment and carry-save reduction
  logic [1:0][38:0]       align_sum;
  logic [1:0][38:0]       align_carry;

  logic                   loop2_valid;
  logic [1:0][38:0]       loop2_sum;
  logic [1:0][38:0]       loop2_carry;
  logic [1:0]             loop2_flip;
  logic [1:0][10:0]       loop2_exponent_base;
  logic [1:0]             loop2_nan;
  logic [1:0]             loop2_infinite;
  logic [1:0]             loop2_infinite_sign;
  logic [31:0]            loop2_c;
  logic [1:0]             loop2_token;
  logic [1:0]             loop2_column;
  logic                   loop2_last_token;
  logic                   loop2_first_pair;
  logic                   loop2_last_pair;

  // loop stage 3 carry propagation and leading zeros
  logic [1:0][37:0]       carry_magnitude;
  logic [1:0][5:0]        carry_leading_zeros;
  logic [1:0]             carry_zero;
  logic [1:0]             carry_sign;

  logic                   loop3_valid;
  logic [1:0][37:0]       loop3_magnitude;
  logic [1:0][5:0]        loop3_leading_zeros;
  logic [1:0]             loop3_zero;
  logic [1:0]             loop3_sign;
  logic [1:0][10:0]       loop3_exponent_base;
  logic [1:0]             loop3_nan;
  logic [1:0]             loop3_infinite;
  logic [1:0]             loop3_infinite_sign;
  logic [31:0]            loop3_c;
  logic [1:0]             loop3_token;
  logic [1:0]             loop3_column;
  logic                   loop3_last_token;
  logic                   loop3_first_pair;
  logic                   loop3_last_pair;

  // loop stage 4 rounding to fp32 and bf16
  logic [1:0][31:0]       round_result;
  logic [1:0][15:0]       round_state;

  logic                   loop4_valid;
  logic [1:0][31:0]       loop4_state;
  logic [31:0]            loop4_c;
  logic [1:0]             loop4_token;
  logic [1:0]             loop4_column;
  logic                   loop4_first_pair;
  logic                   loop4_last_pair;

  // output sum stage 1 partial sum read and products with C
  logic [31:0]            partial_bank [BANK_ENTRIES];
  logic [31:0]            partial_read;
  logic [23:0]            output_partial;
  logic [1:0][31:0]       output_product;
  logic [2:0][5:0]        output_shift;
  logic [2:0]             output_kill;
  logic [2:0]             output_negate;
  logic                   output_unit;
  logic                   output_flip;
  logic [9:0]             output_exponent_max;
  logic                   output_nan;
  logic                   output_infinite;
  logic                   output_infinite_sign;

  logic                   sum1_valid;
  logic [23:0]            sum1_partial;
  logic [1:0][31:0]       sum1_product;
  logic [2:0][5:0]        sum1_shift;
  logic [2:0]             sum1_kill;
  logic [2:0]             sum1_negate;
  logic                   sum1_unit;
  logic                   sum1_flip;
  logic [9:0]             sum1_exponent_max;
  logic                   sum1_nan;
  logic                   sum1_infinite;
  logic                   sum1_infinite_sign;
  logic [1:0]             sum1_token;
  logic [1:0]             sum1_column;
  logic                   sum1_last_pair;

  // output sum stage 2
  logic [38:0]            output_sum;
  logic [38:0]            output_carry;

  logic                   sum2_valid;
  logic [38:0]            sum2_sum;
  logic [38:0]            sum2_carry;
  logic                   sum2_flip;
  logic [10:0]            sum2_exponent_base;
  logic                   sum2_nan;
  logic                   sum2_infinite;
  logic                   sum2_infinite_sign;
  logic [1:0]             sum2_token;
  logic [1:0]             sum2_column;
  logic                   sum2_last_pair;

  // output sum stage 3
  logic [37:0]            output_magnitude;
  logic [5:0]             output_leading_zeros;
  logic                   output_zero;
  logic                   output_sign;

  logic                   sum3_valid;
  logic [37:0]            sum3_magnitude;
  logic [5:0]             sum3_leading_zeros;
  logic                   sum3_zero;
  logic                   sum3_sign;
  logic [10:0]            sum3_exponent_base;
  logic                   sum3_nan;
  logic                   sum3_infinite;
  logic                   sum3_infinite_sign;
  logic [1:0]             sum3_token;
  logic [1:0]             sum3_column;
  logic                   sum3_last_pair;

  // output sum stage 4
  logic [31:0]            partial_next;
  logic [15:0]            partial_next_bf16;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop1_valid <= 1'b0;
      loop2_valid <= 1'b0;
      loop3_valid <= 1'b0;
      loop4_valid <= 1'b0;
      sum1_valid <= 1'b0;
      sum2_valid <= 1'b0;
      sum3_valid <= 1'b0;
      y_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      loop1_valid <= issue_valid;
      loop2_valid <= loop1_valid;
      loop3_valid <= loop2_valid;
      loop4_valid <= loop3_valid;
      sum1_valid <= loop4_valid;
      sum2_valid <= sum1_valid;
      sum3_valid <= sum2_valid;
      y_valid <= sum3_valid & sum3_last_pair;
      busy <= issue_valid | loop1_valid | loop2_valid | loop3_valid | loop4_valid
            | sum1_valid | sum2_valid | (sum3_valid & sum3_last_pair);
    end
  end

  // token 0 widens the bf16 state, later tokens take the fp32 result of the loop
  assign state_real = issue_new ? {issue_state[15:0], 16'd0} : loop4_state[0];
  assign state_imag = issue_new ? {issue_state[31:16], 16'd0} : loop4_state[1];

  ssm_update_terms u_update_terms (
    .state_real    (state_real),
    .state_imag    (state_imag),
    .a             (issue_a),
    .b             (issue_b),
    .b_prev        (issue_b_prev),
    .x             (issue_x),
    .x_prev        (issue_x_prev),
    .beta          (issue_beta),
    .gamma         (issue_gamma),
    .rotation      (update_rotation),
    .input_term    (update_input),
    .shift         (update_shift),
    .kill          (update_kill),
    .negate        (update_negate),
    .units         (update_units),
    .flip          (update_flip),
    .exponent_max  (update_exponent_max),
    .sum_nan       (update_nan),
    .sum_infinite  (update_infinite),
    .infinite_sign (update_infinite_sign)
  );

  always_ff @(posedge clk) begin
    loop1_rotation <= update_rotation;
    loop1_input <= update_input;
    loop1_shift <= update_shift;
    loop1_kill <= update_kill;
    loop1_negate <= update_negate;
    loop1_units <= update_units;
    loop1_flip <= update_flip;
    loop1_exponent_max <= update_exponent_max;
    loop1_nan <= update_nan;
    loop1_infinite <= update_infinite;
    loop1_infinite_sign <= update_infinite_sign;
    loop1_c <= issue_c;
    loop1_token <= issue_token;
    loop1_column <= issue_column;
    loop1_last_token <= issue_last_token;
    loop1_first_pair <= issue_first_pair;
    loop1_last_pair <= issue_last_pair;
  end

  // real and imaginary sums side by side
  for (genvar part = 0; part < 2; part++) begin : g_part
    ssm_six_term_align u_align (
      .rotation   (loop1_rotation[part]),
      .input_term (loop1_input[part]),
      .shift      (loop1_shift[part]),
      .kill       (loop1_kill[part]),
      .negate     (loop1_negate[part]),
      .units      (loop1_units[part]),
      .sum        (align_sum[part]),
      .carry      (align_carry[part])
    );

    ssm_sum_carry u_carry (
      .sum           (loop2_sum[part]),
      .carry         (loop2_carry[part]),
      .flip          (loop2_flip[part]),
      .magnitude     (carry_magnitude[part]),
      .leading_zeros (carry_leading_zeros[part]),
      .zero          (carry_zero[part]),
      .sign          (carry_sign[part])
    );

    ssm_sum_round u_round (
      .magnitude     (loop3_magnitude[part]),
      .leading_zeros (loop3_leading_zeros[part]),
      .zero          (loop3_zero[part]),
      .sign          (loop3_sign[part]),
      .exponent_base (loop3_exponent_base[part]),
      .sum_nan       (loop3_nan[part]),
      .sum_infinite  (loop3_infinite[part]),
      .infinite_sign (loop3_infinite_sign[part]),
      .result        (round_result[part]),
      .result_bf16   (round_state[part])
    );
  end

  // The biased fp32 exponent is the maximum term exponent less 122 less the leading zeros
  // of the 38-bit magnitude, because term exponents carry an offset of 254 and the window
  // has 32 fraction bits.
  always_ff @(posedge clk) begin
    loop2_sum <= align_sum;
    loop2_carry <= align_carry;
    loop2_flip <= loop1_flip;
    loop2_exponent_base[0] <= 11'(loop1_exponent_max[0]) - 11'd122;
    loop2_exponent_base[1] <= 11'(loop1_exponent_max[1]) - 11'd122;
    loop2_nan <= loop1_nan;
    loop2_infinite <= loop1_infinite;
    loop2_infinite_sign <= loop1_infinite_sign;
    loop2_c <= loop1_c;
    loop2_token <= loop1_token;
    loop2_column <= loop1_column;
    loop2_last_token <= loop1_last_token;
    loop2_first_pair <= loop1_first_pair;
    loop2_last_pair <= loop1_last_pair;
  end

  always_ff @(posedge clk) begin
    loop3_magnitude <= carry_magnitude;
    loop3_leading_zeros <= carry_leading_zeros;
    loop3_zero <= carry_zero;
    loop3_sign <= carry_sign;
    loop3_exponent_base <= loop2_exponent_base;
    loop3_nan <= loop2_nan;
    loop3_infinite <= loop2_infinite;
    loop3_infinite_sign <= loop2_infinite_sign;
    loop3_c <= loop2_c;
    loop3_token <= loop2_token;
    loop3_column <= loop2_column;
    loop3_last_token <= loop2_last_token;
    loop3_first_pair <= loop2_first_pair;
    loop3_last_pair <= loop2_last_pair;
  end

  // the egress register loads the bf16 state at the same edge as loop stage 4
  assign result_valid = loop3_valid & loop3_last_token;
  assign result_state = {round_state[1], round_state[0]};

  always_ff @(posedge clk) begin
    loop4_state <= round_result;
    loop4_c <= loop3_c;
    loop4_token <= loop3_token;
    loop4_column <= loop3_column;
    loop4_first_pair <= loop3_first_pair;
    loop4_last_pair <= loop3_last_pair;
  end

  // pair 0 starts its partial sum from +0
  assign partial_read = loop4_first_pair ? 32'd0 : partial_bank[{loop4_token, loop4_column}];

  ssm_output_terms u_output_terms (
    .partial             (partial_read),
    .state_real          (loop4_state[0]),
    .state_imag          (loop4_state[1]),
    .c                   (loop4_c),
    .partial_significand (output_partial),
    .product             (output_product),
    .shift               (output_shift),
    .kill                (output_kill),
    .negate              (output_negate),
    .unit                (output_unit),
    .flip                (output_flip),
    .exponent_max        (output_exponent_max),
    .sum_nan             (output_nan),
    .sum_infinite        (output_infinite),
    .infinite_sign       (output_infinite_sign)
  );

  always_ff @(posedge clk) begin
    sum1_partial <= output_partial;
    sum1_product <= output_product;
    sum1_shift <= output_shift;
    sum1_kill <= output_kill;
    sum1_negate <= output_negate;
    sum1_unit <= output_unit;
    sum1_flip <= output_flip;
    sum1_exponent_max <= output_exponent_max;
    sum1_nan <= output_nan;
    sum1_infinite <= output_infinite;
    sum1_infinite_sign <= output_infinite_sign;
    sum1_token <= loop4_token;
    sum1_column <= loop4_column;
    sum1_last_pair <= loop4_last_pair;
  end

  ssm_three_term_align u_output_align (
    .partial (sum1_partial),
    .product (sum1_product),
    .shift   (sum1_shift),
    .kill    (sum1_kill),
    .negate  (sum1_negate),
    .unit    (sum1_unit),
    .sum     (output_sum),
    .carry   (output_carry)
  );

  always_ff @(posedge clk) begin
    sum2_sum <= output_sum;
    sum2_carry <= output_carry;
    sum2_flip <= sum1_flip;
    sum2_exponent_base <= 11'(sum1_exponent_max) - 11'd122;
    sum2_nan <= sum1_nan;
    sum2_infinite <= sum1_infinite;
    sum2_infinite_sign <= sum1_infinite_sign;
    sum2_token <= sum1_token;
    sum2_column <= sum1_column;
    sum2_last_pair <= sum1_last_pair;
  end

  ssm_sum_carry u_output_carry (
    .sum           (sum2_sum),
    .carry         (sum2_carry),
    .flip          (sum2_flip),
    .magnitude     (output_magnitude),
    .leading_zeros (output_leading_zeros),
    .zero          (output_zero),
    .sign          (output_sign)
  );

  always_ff @(posedge clk) begin
    sum3_magnitude <= output_magnitude;
    sum3_leading_zeros <= output_leading_zeros;
    sum3_zero <= output_zero;
    sum3_sign <= output_sign;
    sum3_exponent_base <= sum2_exponent_base;
    sum3_nan <= sum2_nan;
    sum3_infinite <= sum2_infinite;
    sum3_infinite_sign <= sum2_infinite_sign;
    sum3_token <= sum2_token;
    sum3_column <= sum2_column;
    sum3_last_pair <= sum2_last_pair;
  end

  // the bf16 output is not used for partial sums
  ssm_sum_round u_output_round (
    .magnitude     (sum3_magnitude),
    .leading_zeros (sum3_leading_zeros),
    .zero          (sum3_zero),
    .sign          (sum3_sign),
    .exponent_base (sum3_exponent_base),
    .sum_nan       (sum3_nan),
    .sum_infinite  (sum3_infinite),
    .infinite_sign (sum3_infinite_sign),
    .result        (partial_next),
    .result_bf16   (partial_next_bf16)
  );

  // An entry is read again four cycles after its read at the earliest, which is after
  // this write, so the bank needs no bypass.
  always_ff @(posedge clk) begin
    if (sum3_valid) begin
      partial_bank[{sum3_token, sum3_column}] <= partial_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sum3_valid & sum3_last_pair) begin
      y_token <= sum3_token;
      y_column <= sum3_column;
      y_value <= partial_next;
    end
  end

endmodule
