module ssm_carry_save_adder (
  input  logic [38:0] first,
  input  logic [38:0] second,
  input  logic [38:0] third,
  input  logic        carry_in,
  output logic [38:0] sum,
  output logic [38:0] carry
);

  logic [38:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // the free low bit of the carry row takes one unit of weight one
  assign carry = {majority[37:0], carry_in};

endmodule
