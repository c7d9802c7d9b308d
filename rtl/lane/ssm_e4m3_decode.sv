module ssm_e4m3_decode (
  input  logic [7:0] value,
  output logic       sign,
  output logic [3:0] exponent,
  output logic [3:0] significand,
  output logic       zero,
  output logic       nan
);

  logic subnormal;

  assign sign = value[7];
  assign subnormal = value[6:3] == 4'd0;

  // subnormals are kept, with the exponent of the smallest normal
  assign exponent = subnormal ? 4'd1 : value[6:3];
  assign significand = {!subnormal, value[2:0]};
  assign zero = subnormal & (value[2:0] == 3'd0);
  assign nan = &value[6:0];

endmodule
