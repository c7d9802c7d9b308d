`timescale 1ns/1ps

package ssm_model_pkg;

  localparam int WINDOW_BITS = 32;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // a factor or an exact product of factors, value = significand * 2^(exponent - fraction_bits)
  typedef struct packed {
    logic nan;
    logic inf;
    logic zero;
    logic sign;
    logic [63:0] significand;
    logic signed [31:0] exponent;
    logic [7:0] fraction_bits;
  } number_t;

  typedef number_t [5:0] term_list_t;

  function automatic number_t decode_float(logic sign, logic [7:0] biased, logic [22:0] fraction, int fraction_bits);
    number_t result;
    result = '0;
    result.sign = sign;
    result.fraction_bits = 8'(fraction_bits);
    if (biased == 8'd0) begin
      result.zero = 1'b1;
    end else if (biased == 8'hFF) begin
      result.nan = (fraction != 23'd0);
      result.inf = (fraction == 23'd0);
    end else begin
      result.significand = 64'(fraction) | (64'd1 << fraction_bits);
      result.exponent = int'(biased) - 127;
    end
    return result;
  endfunction

  function automatic number_t decode_bf16(logic [15:0] value);
    return decode_float(value[15], value[14:7], {16'd0, value[6:0]}, 7);
  endfunction

  function automatic number_t decode_fp32(logic [31:0] value);
    return decode_float(value[31], value[30:23], value[22:0], 23);
  endfunction

  // subnormals are kept, S.1111.111 is the only NaN
  function automatic number_t decode_e4m3(logic [7:0] value);
    number_t result;
    result = '0;
    result.sign = value[7];
    result.fraction_bits = 8'd3;
    if (value[6:0] == 7'h7F) begin
      result.nan = 1'b1;
    end else if (value[6:3] == 4'd0) begin
      result.zero = (value[2:0] == 3'd0);
      result.significand = 64'(value[2:0]);
      result.exponent = -6;
    end else begin
      result.significand = 64'({1'b1, value[2:0]});
      result.exponent = int'(value[6:3]) - 7;
    end
    return result;
  endfunction

  function automatic number_t multiply(number_t left, number_t right);
    number_t result;
    result = '0;
    result.sign = left.sign ^ right.sign;
    result.nan = left.nan | right.nan | (left.inf & right.zero) | (left.zero & right.inf);
    result.inf = !result.nan && (left.inf | right.inf);
    result.zero = !result.nan && !result.inf && (left.zero | right.zero);
    if (!result.nan && !result.inf && !result.zero) begin
      result.significand = left.significand * right.significand;
      result.exponent = left.exponent + right.exponent;
      result.fraction_bits = left.fraction_bits + right.fraction_bits;
    end
    return result;
  endfunction

  function automatic number_t negate(number_t value);
    number_t result;
    result = value;
    result.sign = !value.sign;
    return result;
  endfunction

  function automatic logic is_finite_nonzero(number_t value);
    return !value.nan && !value.inf && !value.zero;
  endfunction

  function automatic logic [31:0] fused_sum(term_list_t terms, int count);
    logic any_nan;
    logic positive_inf;
    logic negative_inf;
    logic have_finite;
    int largest_exponent;
    longint sum;
    logic [63:0] magnitude;
    logic [63:0] aligned;
    logic [63:0] significand;
    logic [63:0] remainder;
    logic [63:0] half;
    logic sign;
    int distance;
    int leading;
    int exponent;
    int shift;

    any_nan = 1'b0;
    positive_inf = 1'b0;
    negative_inf = 1'b0;
    have_finite = 1'b0;
    largest_exponent = 0;
    for (int i = 0; i < count; i++) begin
      any_nan |= terms[i].nan;
      positive_inf |= terms[i].inf && !terms[i].sign;
      negative_inf |= terms[i].inf && terms[i].sign;
      if (is_finite_nonzero(terms[i])) begin
        if (!have_finite || terms[i].exponent > largest_exponent) begin
          largest_exponent = terms[i].exponent;
        end
        have_finite = 1'b1;
      end
    end

    // specials
    if (any_nan || (positive_inf && negative_inf)) begin
      return FP32_NAN;
    end
    if (positive_inf) begin
      return 32'h7F80_0000;
    end
    if (negative_inf) begin
      return 32'hFF80_0000;
    end
    if (!have_finite) begin
      return 32'h0000_0000;
    end

    // alignment with truncation, no sticky
    sum = 0;
    for (int i = 0; i < count; i++) begin
      if (is_finite_nonzero(terms[i])) begin
        distance = largest_exponent - terms[i].exponent;
        aligned = terms[i].significand << (WINDOW_BITS - int'(terms[i].fraction_bits));
        if (distance >= 64) begin
          aligned = 64'd0;
        end else begin
          aligned = aligned >> distance;
        end
        if (terms[i].sign) begin
          sum -= longint'(aligned);
        end else begin
          sum += longint'(aligned);
        end
      end
    end
    if (sum == 0) begin
      return 32'h0000_0000;
    end

    // round to nearest even at 24 bits
    sign = (sum < 0);
    magnitude = sign ? 64'(-sum) : 64'(sum);
    leading = 0;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        leading = i;
      end
    end
    exponent = leading + largest_exponent - WINDOW_BITS;
    if (leading > 23) begin
      shift = leading - 23;
      significand = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand += 64'd1;
      end
      if (significand == (64'd1 << 24)) begin
        significand = significand >> 1;
        exponent += 1;
      end
    end else begin
      significand = magnitude << (23 - leading);
    end

    // overflow to infinity, flush to zero
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic logic [15:0] round_bf16(logic [31:0] value);
    logic [32:0] rounded;
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      return BF16_NAN;
    end
    rounded = {1'b0, value} + 33'h7FFF + 33'(value[16]);
    return rounded[31:16];
  endfunction

  function automatic logic [31:0] widen_bf16(logic [15:0] value);
    return {value, 16'd0};
  endfunction

  // one token of one state element: {im, re} FP32 in and out
  function automatic logic [63:0] update_element(
    logic [63:0] state,
    logic [31:0] a,
    logic [31:0] b,
    logic [31:0] b_prev,
    logic [15:0] x,
    logic [15:0] x_prev,
    logic [15:0] beta,
    logic [15:0] gamma
  );
    term_list_t real_terms;
    term_list_t imaginary_terms;
    number_t state_real;
    number_t state_imaginary;
    number_t a_real;
    number_t a_imaginary;
    number_t beta_number;
    number_t gamma_number;
    number_t x0;
    number_t x1;
    number_t x_prev0;
    number_t x_prev1;

    state_real = decode_fp32(state[31:0]);
    state_imaginary = decode_fp32(state[63:32]);
    a_real = decode_bf16(a[15:0]);
    a_imaginary = decode_bf16(a[31:16]);
    beta_number = decode_bf16(beta);
    gamma_number = decode_bf16(gamma);
    x0 = decode_e4m3(x[7:0]);
    x1 = decode_e4m3(x[15:8]);
    x_prev0 = decode_e4m3(x_prev[7:0]);
    x_prev1 = decode_e4m3(x_prev[15:8]);

    real_terms[0] = multiply(a_real, state_real);
    real_terms[1] = negate(multiply(a_imaginary, state_imaginary));
    real_terms[2] = multiply(multiply(beta_number, decode_e4m3(b_prev[7:0])), x_prev0);
    real_terms[3] = multiply(multiply(beta_number, decode_e4m3(b_prev[23:16])), x_prev1);
    real_terms[4] = multiply(multiply(gamma_number, decode_e4m3(b[7:0])), x0);
    real_terms[5] = multiply(multiply(gamma_number, decode_e4m3(b[23:16])), x1);

    imaginary_terms[0] = multiply(a_imaginary, state_real);
    imaginary_terms[1] = multiply(a_real, state_imaginary);
    imaginary_terms[2] = multiply(multiply(beta_number, decode_e4m3(b_prev[15:8])), x_prev0);
    imaginary_terms[3] = multiply(multiply(beta_number, decode_e4m3(b_prev[31:24])), x_prev1);
    imaginary_terms[4] = multiply(multiply(gamma_number, decode_e4m3(b[15:8])), x0);
    imaginary_terms[5] = multiply(multiply(gamma_number, decode_e4m3(b[31:24])), x1);

    return {fused_sum(imaginary_terms, 6), fused_sum(real_terms, 6)};
  endfunction

  // one pair of the output sum: partial + re(h') re(C) + im(h') im(C)
  function automatic logic [31:0] accumulate_output(logic [31:0] partial, logic [63:0] state, logic [31:0] c);
    term_list_t terms;
    terms = '0;
    terms[0] = decode_fp32(partial);
    terms[1] = multiply(decode_fp32(state[31:0]), decode_bf16(c[15:0]));
    terms[2] = multiply(decode_fp32(state[63:32]), decode_bf16(c[31:16]));
    return fused_sum(terms, 3);
  endfunction

  function automatic logic [31:0] round_state(logic [63:0] state);
    return {round_bf16(state[63:32]), round_bf16(state[31:0])};
  endfunction

  class ssm_group_model;
    int lanes;
    int tokens;
    logic [15:0] beta[4];
    logic [15:0] gamma[4];
    logic [7:0] x[5][16][2];
    logic [31:0] a[32][4];
    logic [31:0] c[32][4];
    logic [31:0] b[32][4];
    logic [31:0] b_prev[32][4];
    logic [127:0] state_in[128];
    logic [127:0] state_out[128];
    logic [31:0] y[4][16];

    function new(int lanes, int tokens);
      this.lanes = lanes;
      this.tokens = tokens;
      foreach (x[s, q, r]) begin
        x[s][q][r] = 8'd0;
      end
      for (int t = 0; t < 4; t++) begin
        beta[t] = 16'd0;
        gamma[t] = 16'd0;
      end
    endfunction

    function int beat_count();
      return 32 * lanes;
    endfunction

    function int column_count();
      return 4 * lanes;
    endfunction

    function int output_count();
      return column_count() * tokens;
    endfunction

    function void load_request(logic [127:0] data);
      for (int t = 0; t < 4; t++) begin
        beta[t] = data[32 * t +: 16];
        gamma[t] = data[32 * t + 16 +: 16];
      end
    endfunction

    function void load_column(int slot, int half, logic [127:0] data);
      for (int i = 0; i < 8; i++) begin
        x[slot][8 * half + i][0] = data[16 * i +: 8];
        x[slot][8 * half + i][1] = data[16 * i + 8 +: 8];
      end
    endfunction

    function void load_pair(int pair, int token, logic [127:0] data);
      a[pair][token] = data[31:0];
      c[pair][token] = data[63:32];
      b[pair][token] = data[95:64];
      b_prev[pair][token] = data[127:96];
    endfunction

    // beat (pair, j) element i belongs to lane i % lanes, chain slot j * (4 / lanes) + i / lanes
    function int beat_pair(int beat);
      return beat / lanes;
    endfunction

    function int element_column(int beat, int element);
      int lane;
      int slot;
      lane = element % lanes;
      slot = (beat % lanes) * (4 / lanes) + element / lanes;
      return 4 * lane + slot;
    endfunction

    function void run();
      logic [63:0] state[32][16][4];
      logic [63:0] current;
      logic [15:0] x_now;
      logic [15:0] x_before;
      logic [31:0] partial;
      int pair;
      int column;

      for (int beat = 0; beat < beat_count(); beat++) begin
        pair = beat_pair(beat);
        for (int element = 0; element < 4; element++) begin
          column = element_column(beat, element);
          current = {widen_bf16(state_in[beat][32 * element + 16 +: 16]), widen_bf16(state_in[beat][32 * element +: 16])};
          for (int t = 0; t < tokens; t++) begin
            x_before = {x[t][column][1], x[t][column][0]};
            x_now = {x[t + 1][column][1], x[t + 1][column][0]};
            current = update_element(current, a[pair][t], b[pair][t], b_prev[pair][t], x_now, x_before, beta[t], gamma[t]);
            state[pair][column][t] = current;
          end
          state_out[beat][32 * element +: 32] = round_state(current);
        end
      end

      for (int t = 0; t < tokens; t++) begin
        for (int q = 0; q < column_count(); q++) begin
          partial = 32'd0;
          for (int n = 0; n < 32; n++) begin
            partial = accumulate_output(partial, state[n][q][t], c[n][t]);
          end
          y[t][q] = partial;
        end
      end
    endfunction
  endclass

endpackage
