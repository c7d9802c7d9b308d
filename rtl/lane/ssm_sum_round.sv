module ssm_sum_round (
  input  logic [37:0] magnitude,
  input  logic [5:0]  leading_zeros,
  input  logic        zero,
  input  logic        sign,
  input  logic [10:0] exponent_base,
  input  logic        sum_nan,
  input  logic        sum_infinite,
  input  logic        infinite_sign,
  output logic [31:0] result,
  output logic [15:0] result_bf16
);

  logic [37:0] normalized;
  logic [12:0] sticky_bits;
  logic [10:0] exponent;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        overflow;
  logic        underflow;
  logic [30:0] word;
  logic [30:0] word_up;
  logic [30:0] rounded;
  logic        flush;

  // normalise
  assign normalized = magnitude << leading_zeros;
  assign exponent = exponent_base - 11'(leading_zeros);

  // The sticky bit is taken from the magnitude bits that the shift would move below the
  // guard, so that the shifter forms only the kept bits and the guard.
  for (genvar i = 0; i < 13; i++) begin : g_sticky
    assign sticky_bits[i] = magnitude[i] & (leading_zeros < 6'(13 - i));
  end

  // round to nearest even on 24 bits
  assign guard = normalized[13];
  assign sticky = |sticky_bits;
  assign round_up = guard & (sticky | normalized[14]);
  assign word = {exponent[7:0], normalized[36:14]};
  assign word_up = word + 31'd1;
  assign rounded = round_up ? word_up : word;

  // A carry out of the fraction moves into the exponent field, which gives infinity at
  // the top and the smallest normal from a biased exponent of zero at the bottom.
  assign overflow = !exponent[10] & (exponent[9:0] > 10'd254);
  assign underflow = exponent[10];
  assign flush = underflow | (rounded[30:23] == 8'd0);

  always_comb begin
    if (sum_nan) begin
      result = 32'h7fc0_0000;
    end else if (sum_infinite) begin
      result = {infinite_sign, 31'h7f80_0000};
    end else if (zero) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign, 31'h7f80_0000};
    end else if (flush) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, rounded};
    end
  end

  // bf16 rounding of the result
  logic [14:0] high;
  logic [14:0] high_up;
  logic [16:0] low_up;
  logic        select_plain;
  logic        select_rounded;
  logic        select_up;

  // The bf16 rounding is decided from the unrounded word and round_up, so that only a
  // select follows the fp32 rounding. Both roundings together add at most one to the
  // upper half.
  assign high = word[30:16];
  assign high_up = high + 15'd1;
  assign low_up = {1'b0, word[15:0]} + 17'd1;
  assign select_plain = word[15] & (word[16] | (|word[14:0]));
  assign select_rounded = low_up[16] | (low_up[15] & (word[16] | (|low_up[14:0])));
  assign select_up = round_up ? select_rounded : select_plain;

  always_comb begin
    if (sum_nan) begin
      result_bf16 = 16'h7fc0;
    end else if (sum_infinite) begin
      result_bf16 = {infinite_sign, 15'h7f80};
    end else if (zero) begin
      result_bf16 = 16'd0;
    end else if (overflow) begin
      result_bf16 = {sign, 15'h7f80};
    end else if (flush) begin
      result_bf16 = {sign, 15'd0};
    end else begin
      result_bf16 = {sign, select_up ? high_up : high};
    end
  end

endmodule
