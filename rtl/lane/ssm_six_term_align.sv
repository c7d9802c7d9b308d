module ssm_six_term_align (
  input  logic [1:0][31:0] rotation,
  input  logic [3:0][15:0] input_term,
  input  logic [5:0][5:0]  shift,
  input  logic [5:0]       kill,
  input  logic [5:0]       negate,
  input  logic [1:0]       units,
  output logic [38:0]      sum,
  output logic [38:0]      carry
);

  logic [5:0][38:0] row;
  logic [38:0]      first_sum;
  logic [38:0]      first_carry;
  logic [38:0]      second_sum;
  logic [38:0]      second_carry;
  logic [38:0]      third_sum;
  logic [38:0]      third_carry;

  // rotation terms have 30 fraction bits, two below the 32 of the window
  for (genvar i = 0; i < 2; i++) begin : g_rotation
    logic [33:0] aligned;

    assign aligned = {rotation[i], 2'b00} >> shift[i];
    assign row[i] = {39{negate[i]}} ^ (kill[i] ? 39'd0 : 39'(aligned));
  end

  // input terms have 13 fraction bits
  for (genvar i = 0; i < 4; i++) begin : g_input
    logic [34:0] aligned;

    assign aligned = {input_term[i], 19'd0} >> shift[i + 2];
    assign row[i + 2] = {39{negate[i + 2]}} ^ (kill[i + 2] ? 39'd0 : 39'(aligned));
  end

  // The +1 of each negated row enters through the free low bits of the carry rows.
  // units[0] weighs one and units[1] two, so it goes in twice.
  ssm_carry_save_adder u_first (
    .first    (row[0]),
    .second   (row[1]),
    .third    (row[2]),
    .carry_in (units[0]),
    .sum      (first_sum),
    .carry    (first_carry)
  );

  ssm_carry_save_adder u_second (
    .first    (row[3]),
    .second   (row[4]),
    .third    (row[5]),
    .carry_in (units[1]),
    .sum      (second_sum),
    .carry    (second_carry)
  );

  ssm_carry_save_adder u_third (
    .first    (first_sum),
    .second   (first_carry),
    .third    (second_sum),
    .carry_in (units[1]),
    .sum      (third_sum),
    .carry    (third_carry)
  );

  ssm_carry_save_adder u_fourth (
    .first    (third_sum),
    .second   (third_carry),
    .third    (second_carry),
    .carry_in (1'b0),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
