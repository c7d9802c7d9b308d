module ssm_bf16_decode (
  input  logic [15:0] value,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [7:0]  significand,
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  logic fraction_nonzero;

  assign sign = value[15];
  assign exponent = value[14:7];
  assign significand = {1'b1, value[6:0]};
  assign fraction_nonzero = |value[6:0];

  // subnormal inputs read as zero
  assign zero = exponent == 8'd0;
  assign infinite = (&exponent) & !fraction_nonzero;
  assign nan = (&exponent) & fraction_nonzero;

endmodule
