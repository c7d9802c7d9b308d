module ssm_update_terms (
  input  logic [31:0]     state_real,
  input  logic [31:0]     state_imag,
  input  logic [31:0]     a,
  input  logic [31:0]     b,
  input  logic [31:0]     b_prev,
  input  logic [15:0]     x,
  input  logic [15:0]     x_prev,
  input  logic [15:0]     beta,
  input  logic [15:0]     gamma,
  output logic [1:0][1:0][31:0] rotation,
  output logic [1:0][3:0][15:0] input_term,
  output logic [1:0][5:0][5:0]  shift,
  output logic [1:0][5:0]       kill,
  output logic [1:0][5:0]       negate,
  output logic [1:0][1:0]       units,
  output logic [1:0]            flip,
  output logic [1:0][9:0]       exponent_max,
  output logic [1:0]            sum_nan,
  output logic [1:0]            sum_infinite,
  output logic [1:0]            infinite_sign
);

  // coefficient a, real and imaginary
  logic [1:0]      a_sign;
  logic [1:0][7:0] a_exponent;
  logic [1:0][7:0] a_significand;
  logic [1:0]      a_zero;
  logic [1:0]      a_infinite;
  logic [1:0]      a_nan;

  // state h, real and imaginary
  logic [1:0]       h_sign;
  logic [1:0][7:0]  h_exponent;
  logic [1:0][23:0] h_significand;
  logic [1:0]       h_zero;
  logic [1:0]       h_infinite;
  logic [1:0]       h_nan;

  // weights beta and gamma
  logic [1:0]      w_sign;
  logic [1:0][7:0] w_exponent;
  logic [1:0][7:0] w_significand;
  logic [1:0]      w_zero;
  logic [1:0]      w_infinite;
  logic [1:0]      w_nan;

  // B bytes, previous token first
  logic [7:0]      b_sign;
  logic [7:0][3:0] b_exponent;
  logic [7:0][3:0] b_significand;
  logic [7:0]      b_zero;
  logic [7:0]      b_nan;

  // x bytes, previous token first
  logic [3:0]      x_sign;
  logic [3:0][3:0] x_exponent;
  logic [3:0][3:0] x_significand;
  logic [3:0]      x_zero;
  logic [3:0]      x_nan;

  logic [63:0] b_bytes;
  logic [31:0] x_bytes;

  assign b_bytes = {b, b_prev};
  assign x_bytes = {x, x_prev};

  ssm_bf16_decode u_a_real (
    .value       (a[15:0]),
    .sign        (a_sign[0]),
    .exponent    (a_exponent[0]),
    .significand (a_significand[0]),
    .zero        (a_zero[0]),
    .infinite    (a_infinite[0]),
    .nan         (a_nan[0])
  );

  ssm_bf16_decode u_a_imag (
    .value       (a[31:16]),
    .sign        (a_sign[1]),
    .exponent    (a_exponent[1]),
    .significand (a_significand[1]),
    .zero        (a_zero[1]),
    .infinite    (a_infinite[1]),
    .nan         (a_nan[1])
  );

  ssm_fp32_decode u_h_real (
    .value       (state_real),
    .sign        (h_sign[0]),
    .exponent    (h_exponent[0]),
    .significand (h_significand[0]),
    .zero        (h_zero[0]),
    .infinite    (h_infinite[0]),
    .nan         (h_nan[0])
  );

  ssm_fp32_decode u_h_imag (
    .value       (state_imag),
    .sign        (h_sign[1]),
    .exponent    (h_exponent[1]),
    .significand (h_significand[1]),
    .zero        (h_zero[1]),
    .infinite    (h_infinite[1]),
    .nan         (h_nan[1])
  );

  ssm_bf16_decode u_beta (
    .value       (beta),
    .sign        (w_sign[0]),
    .exponent    (w_exponent[0]),
    .significand (w_significand[0]),
    .zero        (w_zero[0]),
    .infinite    (w_infinite[0]),
    .nan         (w_nan[0])
  );

  ssm_bf16_decode u_gamma (
    .value       (gamma),
    .sign        (w_sign[1]),
    .exponent    (w_exponent[1]),
    .significand (w_significand[1]),
    .zero        (w_zero[1]),
    .infinite    (w_infinite[1]),
    .nan         (w_nan[1])
  );

  for (genvar i = 0; i < 8; i++) begin : g_b
    ssm_e4m3_decode u_decode (
      .value       (b_bytes[8 * i +: 8]),
      .sign        (b_sign[i]),
      .exponent    (b_exponent[i]),
      .significand (b_significand[i]),
      .zero        (b_zero[i]),
      .nan         (b_nan[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_x
    ssm_e4m3_decode u_decode (
      .value       (x_bytes[8 * i +: 8]),
      .sign        (x_sign[i]),
      .exponent    (x_exponent[i]),
      .significand (x_significand[i]),
      .zero        (x_zero[i]),
      .nan         (x_nan[i])
    );
  end

  // weight times x, shared by the real and the imaginary sum
  logic [3:0][11:0] wx_product;
  logic [3:0][9:0]  wx_exponent;
  logic [3:0]       wx_zero;
  logic [3:0]       wx_nan;
  logic [3:0]       wx_infinite;
  logic [3:0]       wx_negative;

  for (genvar j = 0; j < 4; j++) begin : g_weight
    localparam int W_INDEX = j / 2;

    assign wx_product[j] = w_significand[W_INDEX] * x_significand[j];
    assign wx_exponent[j] = 10'(w_exponent[W_INDEX]) + 10'(x_exponent[j]) + 10'd113;
    assign wx_zero[j] = w_zero[W_INDEX] | x_zero[j];
    assign wx_nan[j] = w_nan[W_INDEX] | x_nan[j];
    assign wx_infinite[j] = w_infinite[W_INDEX];
    assign wx_negative[j] = w_sign[W_INDEX] ^ x_sign[j];
  end

  // part 0 is the real sum, part 1 the imaginary sum
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [5:0][9:0] term_exponent;
    logic [5:0]      term_valid;
    logic [5:0]      term_negative;
    logic [5:0]      term_nan;
    logic [5:0]      term_infinite;

    // ar*hr and -(ai*hi) for the real sum, ai*hr and ar*hi for the imaginary
    for (genvar k = 0; k < 2; k++) begin : g_rotation
      localparam int A_INDEX = (part == k) ? 0 : 1;
      localparam bit NEGATED = (part == 0) && (k == 1);

      logic any_zero;
      logic any_infinite;
      logic any_nan;

      assign rotation[part][k] = a_significand[A_INDEX] * h_significand[k];
      assign term_exponent[k] = 10'(a_exponent[A_INDEX]) + 10'(h_exponent[k]);

      assign any_zero = a_zero[A_INDEX] | h_zero[k];
      assign any_infinite = a_infinite[A_INDEX] | h_infinite[k];
      assign any_nan = a_nan[A_INDEX] | h_nan[k];
      assign term_valid[k] = !any_zero;
      assign term_nan[k] = any_nan | (any_infinite & any_zero);
      assign term_infinite[k] = any_infinite & !any_zero & !any_nan;
      assign term_negative[k] = a_sign[A_INDEX] ^ h_sign[k] ^ NEGATED;
    end

    // beta with the previous token's ranks, then gamma with the current token's
    for (genvar j = 0; j < 4; j++) begin : g_input
      localparam int B_INDEX = (j / 2) * 4 + (j % 2) * 2 + part;

      logic any_zero;

      assign input_term[part][j] = wx_product[j] * b_significand[B_INDEX];
      assign term_exponent[j + 2] = wx_exponent[j] + 10'(b_exponent[B_INDEX]);

      assign any_zero = wx_zero[j] | b_zero[B_INDEX];
      assign term_valid[j + 2] = !any_zero;
      assign term_nan[j + 2] = wx_nan[j] | b_nan[B_INDEX] | (wx_infinite[j] & any_zero);
      assign term_infinite[j + 2] = wx_infinite[j] & !any_zero & !wx_nan[j] & !b_nan[B_INDEX];
      assign term_negative[j + 2] = wx_negative[j] ^ b_sign[B_INDEX];
    end

    ssm_six_term_prepare u_prepare (
      .exponent      (term_exponent),
      .valid         (term_valid),
      .negative      (term_negative),
      .nan           (term_nan),
      .infinite      (term_infinite),
      .shift         (shift[part]),
      .kill          (kill[part]),
      .negate        (negate[part]),
      .units         (units[part]),
      .flip          (flip[part]),
      .exponent_max  (exponent_max[part]),
      .sum_nan       (sum_nan[part]),
      .sum_infinite  (sum_infinite[part]),
      .infinite_sign (infinite_sign[part])
    );
  end

endmodule
