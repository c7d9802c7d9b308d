module ssm_six_term_prepare (
  input  logic [5:0][9:0] exponent,
  input  logic [5:0]      valid,
  input  logic [5:0]      negative,
  input  logic [5:0]      nan,
  input  logic [5:0]      infinite,
  output logic [5:0][5:0] shift,
  output logic [5:0]      kill,
  output logic [5:0]      negate,
  output logic [1:0]      units,
  output logic            flip,
  output logic [9:0]      exponent_max,
  output logic            sum_nan,
  output logic            sum_infinite,
  output logic            infinite_sign
);

  logic [5:0][9:0] exponent_valid;
  logic [9:0]      rotation_max;
  logic [9:0]      input_max_low;
  logic [9:0]      input_max_high;
  logic [9:0]      input_max;
  logic [2:0]      negative_count;

  // zero terms take no part in the maximum
  for (genvar i = 0; i < 6; i++) begin : g_valid
    assign exponent_valid[i] = valid[i] ? exponent[i] : 10'd0;
  end

  // input terms settle early, rotation terms late
  assign input_max_low = (exponent_valid[2] > exponent_valid[3]) ? exponent_valid[2] : exponent_valid[3];
  assign input_max_high = (exponent_valid[4] > exponent_valid[5]) ? exponent_valid[4] : exponent_valid[5];
  assign input_max = (input_max_low > input_max_high) ? input_max_low : input_max_high;
  assign rotation_max = (exponent_valid[0] > exponent_valid[1]) ? exponent_valid[0] : exponent_valid[1];
  assign exponent_max = (rotation_max > input_max) ? rotation_max : input_max;

  // alignment distances
  for (genvar i = 0; i < 6; i++) begin : g_shift
    logic [9:0] distance;

    assign distance = exponent_max - exponent[i];
    assign shift[i] = distance[5:0];
    assign kill[i] = !valid[i] | (|distance[9:6]);
  end

  // With four or more negative terms the whole sum is negated, so that at most three
  // rows need the +1 of two's complement and they fit the free carry bits.
  assign negative_count = 3'(negative[0]) + 3'(negative[1]) + 3'(negative[2])
                        + 3'(negative[3]) + 3'(negative[4]) + 3'(negative[5]);
  assign flip = negative_count > 3'd3;
  assign negate = negative ^ {6{flip}};
  assign units = flip ? 2'(3'd6 - negative_count) : negative_count[1:0];

  // special results
  assign sum_infinite = |infinite;
  assign infinite_sign = |(infinite & negative);
  assign sum_nan = (|nan) | ((|(infinite & negative)) & (|(infinite & ~negative)));

endmodule
