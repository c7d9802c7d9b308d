module ssm_three_term_align (
  input  logic [23:0]      partial,
  input  logic [1:0][31:0] product,
  input  logic [2:0][5:0]  shift,
  input  logic [2:0]       kill,
  input  logic [2:0]       negate,
  input  logic             unit,
  output logic [38:0]      sum,
  output logic [38:0]      carry
);

  logic [2:0][38:0] row;
  logic [32:0]      partial_aligned;

  // the partial sum has 23 fraction bits, the products 30
  assign partial_aligned = {partial, 9'd0} >> shift[0];
  assign row[0] = {39{negate[0]}} ^ (kill[0] ? 39'd0 : 39'(partial_aligned));

  for (genvar i = 0; i < 2; i++) begin : g_product
    logic [33:0] aligned;

    assign aligned = {product[i], 2'b00} >> shift[i + 1];
    assign row[i + 1] = {39{negate[i + 1]}} ^ (kill[i + 1] ? 39'd0 : 39'(aligned));
  end

  ssm_carry_save_adder u_reduce (
    .first    (row[0]),
    .second   (row[1]),
    .third    (row[2]),
    .carry_in (unit),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
