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
  logic [38:0] total_less_one;
  logic        negative;

  // Both the total and the total minus one are formed, so that a negative total
  // becomes its magnitude by inversion alone (-s = ~(s - 1)).
  assign total = sum + carry;
  assign total_less_one = ~(sum ^ carry) + {(sum[37:0] | carry[37:0]), 1'b0};
  assign negative = total[38];
  assign magnitude = negative ? ~total_less_one[37:0] : total[37:0];
  assign sign = negative ^ flip;

  ssm_leading_zeros u_leading_zeros (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (zero)
  );

endmodule
