module ssm_output_terms (
  input  logic [31:0]      partial,
  input  logic [31:0]      state_real,
  input  logic [31:0]      state_imag,
  input  logic [31:0]      c,
  output logic [23:0]      partial_significand,
  output logic [1:0][31:0] product,
  output logic [2:0][5:0]  shift,
  output logic [2:0]       kill,
  output logic [2:0]       negate,
  output logic             unit,
  output logic             flip,
  output logic [9:0]       exponent_max,
  output logic             sum_nan,
  output logic             sum_infinite,
  output logic             infinite_sign
);

  logic             p_sign;
  logic [7:0]       p_exponent;
  logic             p_zero;
  logic             p_infinite;
  logic             p_nan;

  logic [1:0]       h_sign;
  logic [1:0][7:0]  h_exponent;
  logic [1:0][23:0] h_significand;
  logic [1:0]       h_zero;
  logic [1:0]       h_infinite;
  logic [1:0]       h_nan;

  logic [1:0]       c_sign;
  logic [1:0][7:0]  c_exponent;
  logic [1:0][7:0]  c_significand;
  logic [1:0]       c_zero;
  logic [1:0]       c_infinite;
  logic [1:0]       c_nan;

  logic [2:0][9:0]  term_exponent;
  logic [2:0]       term_valid;
  logic [2:0]       term_negative;
  logic [2:0]       term_nan;
  logic [2:0]       term_infinite;
  logic [2:0][9:0]  exponent_valid;
  logic [9:0]       product_max;

  ssm_fp32_decode u_partial (
    .value       (partial),
    .sign        (p_sign),
    .exponent    (p_exponent),
    .significand (partial_significand),
    .zero        (p_zero),
    .infinite    (p_infinite),
    .nan         (p_nan)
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

  ssm_bf16_decode u_c_real (
    .value       (c[15:0]),
    .sign        (c_sign[0]),
    .exponent    (c_exponent[0]),
    .significand (c_significand[0]),
    .zero        (c_zero[0]),
    .infinite    (c_infinite[0]),
    .nan         (c_nan[0])
  );

  ssm_bf16_decode u_c_imag (
    .value       (c[31:16]),
    .sign        (c_sign[1]),
    .exponent    (c_exponent[1]),
    .significand (c_significand[1]),
    .zero        (c_zero[1]),
    .infinite    (c_infinite[1]),
    .nan         (c_nan[1])
  );

  // partial sum as a term
  assign term_exponent[0] = 10'(p_exponent) + 10'd127;
  assign term_valid[0] = !p_zero;
  assign term_nan[0] = p_nan;
  assign term_infinite[0] = p_infinite;
  assign term_negative[0] = p_sign;

  // products h're*Cre and h'im*Cim
  for (genvar k = 0; k < 2; k++) begin : g_product
    logic any_zero;
    logic any_infinite;
    logic any_nan;

    assign product[k] = h_significand[k] * c_significand[k];
    assign term_exponent[k + 1] = 10'(h_exponent[k]) + 10'(c_exponent[k]);

    assign any_zero = h_zero[k] | c_zero[k];
    assign any_infinite = h_infinite[k] | c_infinite[k];
    assign any_nan = h_nan[k] | c_nan[k];
    assign term_valid[k + 1] = !any_zero;
    assign term_nan[k + 1] = any_nan | (any_infinite & any_zero);
    assign term_infinite[k + 1] = any_infinite & !any_zero & !any_nan;
    assign term_negative[k + 1] = h_sign[k] ^ c_sign[k];
  end

  // largest exponent among the nonzero terms
  for (genvar i = 0; i < 3; i++) begin : g_valid
    assign exponent_valid[i] = term_valid[i] ? term_exponent[i] : 10'd0;
  end

  assign product_max = (exponent_valid[1] > exponent_valid[2]) ? exponent_valid[1] : exponent_valid[2];
  assign exponent_max = (exponent_valid[0] > product_max) ? exponent_valid[0] : product_max;

  for (genvar i = 0; i < 3; i++) begin : g_shift
    logic [9:0] distance;

    assign distance = exponent_max - term_exponent[i];
    assign shift[i] = distance[5:0];
    assign kill[i] = !term_valid[i] | (|distance[9:6]);
  end

  // With two or more negative terms the sum is negated, which leaves at most one +1.
  assign flip = (term_negative[0] & term_negative[1]) | (term_negative[0] & term_negative[2])
              | (term_negative[1] & term_negative[2]);
  assign negate = term_negative ^ {3{flip}};
  assign unit = (|term_negative) & !(&term_negative);

  // special results
  assign sum_infinite = |term_infinite;
  assign infinite_sign = |(term_infinite & term_negative);
  assign sum_nan = (|term_nan) | ((|(term_infinite & term_negative)) & (|(term_infinite & ~term_negative)));

endmodule
