module ssm_sum_carry (
  input  logic [38:0] sum,
  input  logic [38:0] carry,
  input  logic        flip,
  output logic [37:0] magnitude,
  output logic [5:0]  leading_zeros,
  output logic        zero,
  output logic        sign
);

  logic [38:0] total;
  logic        negative;

  // one adder, and a negative total is negated after it
  assign total = sum + carry;
  assign negative = total[38];
  assign magnitude = negative ? 38'(-total) : total[37:0];
  assign sign = negative ^ flip;

  ssm_leading_zeros u_leading_zeros (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (zero)
  );

endmodule
