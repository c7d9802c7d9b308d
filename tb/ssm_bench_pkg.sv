`timescale 1ns/1ps

package ssm_bench_pkg;

  import ssm_model_pkg::*;

  localparam int TILE_COUNT = 8;

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] dest;
    logic [127:0] data;
  } operand_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0] tokens;
    logic [15:0] group;
  } state_beat_t;

  // xorshift, so that runs repeat on every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function logic chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] bits32();
      return next()[40:9];
    endfunction

    function logic [127:0] bits128();
      return {next(), next()};
    endfunction
  endclass

  // A probe bound to each lane clock gate cell (ssm_lane_clock_probe) counts the rising edges
  // of its gated clock here. It finds its tile and lane in its instance path, which keeps
  // those numbers when the tile is flattened into one module.
  localparam int LANE_SLOTS = 4;

  int lane_clock_rises[TILE_COUNT * LANE_SLOTS];
  logic [TILE_COUNT * LANE_SLOTS - 1:0] lane_probe_found = '0;

  // A probe bound to each tile (ssm_tile_room_probe) counts here the edges that follow an edge
  // with the tile's reset low, and those of them at which a room was not 0.
  logic [TILE_COUNT - 1:0] room_probe_found = '0;
  longint room_reset_edges[TILE_COUNT];
  longint room_reset_misses[TILE_COUNT];
  logic [1:0] room_last_miss[TILE_COUNT];

  function automatic int index_after(string path, string label);
    int value;
    int position;
    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        value = 0;
        position = i + label.len();
        if (path[position] < "0" || path[position] > "9") continue;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          value = 10 * value + int'(path[position] - "0");
          position++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  typedef enum int {
    DATA_WORKLOAD,
    DATA_SPECIAL
  } data_style_t;

  typedef enum int {
    SPECIAL_MIXED,
    SPECIAL_TIES,
    SPECIAL_CANCEL,
    SPECIAL_OVERFLOW,
    SPECIAL_UNDERFLOW,
    SPECIAL_SUBNORMAL,
    SPECIAL_NAN,
    SPECIAL_TIE_SWEEP,
    SPECIAL_LIMIT_SWEEP,
    SPECIAL_CANCEL_SWEEP,
    SPECIAL_SIGN_SWEEP,
    SPECIAL_LEADING_SWEEP,
    SPECIAL_RANDOM
  } special_kind_t;

  class value_source;
    random_source random;
    data_style_t style;
    special_kind_t kind;
    int tokens;
    int tile;
    int tile_exponent[8];
    logic [15:0] tile_magnitude[8];
    int limit_round;
    logic limit_zero_fraction;

    function new(random_source random, data_style_t style);
      this.random = random;
      this.style = style;
      this.kind = SPECIAL_MIXED;
      this.limit_round = -1;
      this.limit_zero_fraction = 1'b0;
    endfunction

    function void new_group(int tokens, special_kind_t requested);
      this.tokens = tokens;
      if (style == DATA_SPECIAL) begin
        kind = (requested == SPECIAL_RANDOM) ? special_kind_t'(random.range(0, 6)) : requested;
      end
      if (kind == SPECIAL_LIMIT_SWEEP) begin
        limit_round++;
        limit_zero_fraction = limit_round % 32 >= 16;
      end
      if (kind == SPECIAL_SIGN_SWEEP) begin
        foreach (tile_magnitude[k]) begin
          tile_magnitude[k] = {1'b0, 8'(random.range(120, 134)), 7'(random.bits32())};
        end
      end
      if (kind == SPECIAL_TIE_SWEEP) begin
        foreach (tile_exponent[k]) begin
          tile_exponent[k] = random.range(-20, 20);
        end
      end
    endfunction

    function logic [15:0] bf16_with_exponent(int low, int high);
      return {random.chance(50), 8'(random.range(low, high)), 7'(random.bits32())};
    endfunction

    function logic [15:0] bf16_special();
      logic [15:0] pool[20];
      pool = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1, 16'h7F81, 16'h0001,
               16'h807F, 16'h0040, 16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080, 16'h3F80, 16'hBF80,
               16'h3F81, 16'h4000, 16'h3F00, 16'h7FFF};
      return pool[random.range(0, 19)];
    endfunction

    function logic [7:0] e4m3_special();
      logic [7:0] pool[20];
      pool = '{8'h00, 8'h80, 8'h7F, 8'hFF, 8'h01, 8'h02, 8'h04, 8'h07, 8'h81, 8'h87,
               8'h7E, 8'hFE, 8'h08, 8'h88, 8'h38, 8'hB8, 8'h30, 8'h40, 8'h77, 8'h7D};
      return pool[random.range(0, 19)];
    endfunction

    function logic [15:0] bf16_subnormal();
      return {random.chance(50), 8'd0, 7'(random.range(1, 127))};
    endfunction

    function logic [7:0] e4m3_normal();
      return {random.chance(50), 4'(random.range(4, 10)), 3'(random.bits32())};
    endfunction

    function logic [7:0] e4m3_subnormal();
      return {random.chance(50), 4'd0, 3'(random.range(1, 7))};
    endfunction

    // role: 0 state, 1 coefficient a, 2 projection C, 3 weight
    function logic [15:0] bf16_value(int role);
      logic [15:0] value;
      case (role)
        0: value = bf16_with_exponent(118, 132);
        1: value = bf16_with_exponent(125, 126);
        2: value = bf16_with_exponent(121, 128);
        default: value = bf16_with_exponent(118, 126);
      endcase
      if (style == DATA_WORKLOAD) begin
        return value;
      end
      case (kind)
        SPECIAL_MIXED: begin
          if (random.range(0, 999) < 4) value = bf16_special();
          else if (random.chance(3)) value = {value[15], 8'(random.range(1, 254)), value[6:0]};
        end
        SPECIAL_TIES: begin
          if (role == 1) value = random.chance(60) ? 16'h3F80 : {random.chance(50), 8'd127, 7'(random.range(0, 3))};
          if (role == 0) value = {random.chance(50), 8'(random.range(126, 128)), 7'(random.bits32())};
          if (role == 3) value = {1'b0, 8'(random.range(101, 106)), 7'(random.chance(50) ? 0 : random.bits32())};
        end
        SPECIAL_CANCEL: begin
        end
        SPECIAL_OVERFLOW: begin
          if ((role == 1 || role == 2) && random.chance(30)) value = bf16_with_exponent(240, 254);
        end
        SPECIAL_UNDERFLOW: begin
          if (role == 1 || role == 3) value = bf16_with_exponent(1, 14);
          if (role == 0 && random.chance(50)) value = bf16_with_exponent(1, 24);
        end
        SPECIAL_SUBNORMAL: begin
          if (random.chance(25)) value = bf16_subnormal();
        end
        SPECIAL_NAN: begin
          if (random.range(0, 999) < 3) value = random.chance(50) ? {random.chance(50), 8'hFF, 7'd0} : {random.chance(50), 8'hFF, 7'(random.range(1, 127))};
        end
        default: begin
        end
      endcase
      return value;
    endfunction

    function logic [7:0] e4m3_value();
      logic [7:0] value;
      value = e4m3_normal();
      if (style == DATA_WORKLOAD) begin
        return value;
      end
      case (kind)
        SPECIAL_MIXED: begin
          if (random.range(0, 999) < 4) value = e4m3_special();
          else if (random.chance(3)) value = {value[7], 4'(random.range(0, 15)), 3'(random.range(0, 6))};
        end
        SPECIAL_TIES: begin
          value = random.chance(50) ? 8'h38 : {1'b0, 4'(random.range(6, 8)), 3'(random.range(0, 7))};
        end
        SPECIAL_SUBNORMAL: begin
          if (random.chance(30)) value = e4m3_subnormal();
          if (random.chance(5)) value = {random.chance(50), 7'd0};
        end
        SPECIAL_NAN: begin
          if (random.range(0, 999) < 2) value = {random.chance(50), 7'h7F};
          if (random.chance(5)) value = {random.chance(50), 7'h7E};
        end
        SPECIAL_UNDERFLOW: begin
          value = {random.chance(50), 4'(random.range(0, 3)), 3'(random.bits32())};
        end
        default: begin
        end
      endcase
      return value;
    endfunction

    function logic [31:0] complex_value(int role);
      logic [15:0] real_part;
      logic [15:0] imaginary_part;
      real_part = bf16_value(role);
      imaginary_part = bf16_value(role);
      if (style == DATA_SPECIAL && kind == SPECIAL_CANCEL && random.chance(50)) begin
        imaginary_part = (role == 2 && random.chance(50)) ? real_part ^ 16'h8000 : real_part;
      end
      if (style == DATA_SPECIAL && kind == SPECIAL_TIES && role == 1 && random.chance(70)) begin
        imaginary_part = 16'h0000;
      end
      return {imaginary_part, real_part};
    endfunction

    function logic [31:0] b_value();
      logic [31:0] value;
      for (int i = 0; i < 4; i++) begin
        value[8 * i +: 8] = e4m3_value();
      end
      if (style == DATA_SPECIAL && kind == SPECIAL_CANCEL && random.chance(50)) begin
        value[23:16] = value[7:0] ^ 8'h80;
        value[31:24] = value[15:8] ^ 8'h80;
      end
      return value;
    endfunction

    // Exponents one bit away from the all-ones and the all-zero codes, walking over the field.
    // The second pass has zero fractions, where a wrong infinity would show.
    function logic [15:0] bf16_limit(int index);
      logic [7:0] exponent;
      logic [6:0] fraction;
      exponent = (index % 16 < 8) ? ~(8'd1 << (index % 8)) : (8'd1 << (index % 8));
      fraction = limit_zero_fraction ? 7'd0 : 7'(random.range(1, 127));
      return {random.chance(50), exponent, fraction};
    endfunction

    // one bit away from the NaN code S.1111.111 and from zero
    function logic [7:0] e4m3_limit();
      int index;
      index = random.range(0, 13);
      return {random.chance(50), (index < 7) ? ~(7'd1 << index) : (7'd1 << (index - 7))};
    endfunction

    function logic [31:0] limit_complex(int role);
      logic [15:0] real_part;
      logic [15:0] imaginary_part;
      real_part = random.chance(25) ? bf16_limit(random.range(0, 15)) : bf16_value(role);
      imaginary_part = random.chance(25) ? bf16_limit(random.range(0, 15)) : bf16_value(role);
      return {imaginary_part, real_part};
    endfunction

    function logic [31:0] limit_b();
      logic [31:0] value;
      for (int i = 0; i < 4; i++) begin
        value[8 * i +: 8] = random.chance(30) ? e4m3_limit() : e4m3_normal();
      end
      return value;
    endfunction

    // 1, 1/2, 2 and 0 in E4M3, so that input terms are exact powers of two
    function logic [7:0] e4m3_small_power();
      logic [7:0] pool[7];
      pool = '{8'h00, 8'h38, 8'hB8, 8'h30, 8'hB0, 8'h40, 8'hC0};
      return pool[random.range(0, 6)];
    endfunction

    // The rounding sweep leaves the state alone until the last token, which adds
    // beta * xp0 + gamma * x0 with beta one 2^-8 and gamma one 2^-24 of the state's binade.
    function logic [15:0] weight(int t, logic second);
      case (kind)
        SPECIAL_TIE_SWEEP: begin
          if (t != tokens - 1) return 16'h0000;
          return {1'b0, 8'(127 + tile_exponent[tile] - (second ? 24 : 8)), 7'd0};
        end
        SPECIAL_LIMIT_SWEEP: return bf16_limit(limit_round + tile + 4 * t + (second ? 8 : 0));
        SPECIAL_SIGN_SWEEP: return tile_magnitude[tile];
        SPECIAL_LEADING_SWEEP: return 16'h3FFF;
        default: return bf16_value(3);
      endcase
    endfunction

    // by chain slot, an FP32 round-up onto a BF16 tie, a BF16 tie, an FP32 tie and random powers
    function logic [7:0] column_value(int slot, int q, int r);
      case (kind)
        SPECIAL_TIE_SWEEP: begin
          if (r == 1 || slot < tokens - 1) return e4m3_normal();
          case (q % 4)
            0: return (slot == tokens) ? 8'hB8 : 8'h38;
            1: return (slot == tokens) ? 8'h00 : 8'h38;
            2: return (slot == tokens) ? 8'h38 : 8'h00;
            default: return e4m3_small_power();
          endcase
        end
        SPECIAL_LIMIT_SWEEP: return random.chance(30) ? e4m3_limit() : e4m3_normal();
        SPECIAL_SIGN_SWEEP: return 8'h38;
        SPECIAL_LEADING_SWEEP: return 8'h3F;
        default: return e4m3_value();
      endcase
    endfunction

    // E4M3 components {Im1, Re1, Im0, Re0} of magnitude 'magnitude', negative where asked
    function logic [31:0] signed_b(logic [6:0] magnitude, logic [1:0] real_negative, logic [1:0] imaginary_negative);
      return {imaginary_negative[1], magnitude, real_negative[1], magnitude, imaginary_negative[0], magnitude, real_negative[0], magnitude};
    endfunction

    // 'count' of the four input terms negative, starting at term 'start'
    function logic [3:0] negative_terms(int count, int start);
      logic [3:0] terms;
      terms = 4'd0;
      for (int i = 0; i < count; i++) begin
        terms[(start + i) % 4] = 1'b1;
      end
      return terms;
    endfunction

    // The sign sweep gives every term of both sums the same magnitude, a of 1 + i, B of +-1,
    // x of 1 and h of +-w +-wi with w the weight, so that a sum is (6 - 2k) w for k negative
    // terms. The input terms' signs come from B, k = 0 to 4 over the pairs, and the rotation
    // terms' from the signs of h, which turn over the chain slots.
    function logic [127:0] sign_sweep_pair(int n);
      logic [3:0] real_negative;
      logic [3:0] imaginary_negative;
      real_negative = negative_terms(n % 5, n / 5);
      imaginary_negative = negative_terms((3 * n + 1) % 5, n / 3);
      return {signed_b(7'h38, real_negative[1:0], imaginary_negative[1:0]),
              signed_b(7'h38, real_negative[3:2], imaginary_negative[3:2]),
              complex_value(2), 32'h3F80_3F80};
    endfunction

    // The leading-one sweep has two kinds of pair. Pairs 0 to 27 have two previous-input
    // terms of 2^8 that cancel exactly, no current-input terms and a = 1, so that the sum is
    // h alone, d = 0 to 34 binades below the largest term, and its leading one lands at bit
    // 32 - d of the window. Pairs 28 to 31 add up to six terms at the largest significands
    // with one exponent and mixed signs, which carries the leading one to bits 33 to 37.
    function logic [127:0] leading_sweep_pair(int n);
      logic [7:0] real_part;
      logic [7:0] imaginary_part;
      if (n < 28) begin
        real_part = {random.chance(50), 4'hF, 3'(random.range(0, 6))};
        imaginary_part = {random.chance(50), 4'hF, 3'(random.range(0, 6))};
        return {imaginary_part ^ 8'h80, real_part ^ 8'h80, imaginary_part, real_part,
                32'h0000_0000, complex_value(2), random.chance(50), 15'd0, 16'h3F80};
      end
      case (n)
        28: return {signed_b(7'h3F, 2'b00, 2'b00), signed_b(7'h3F, 2'b00, 2'b00), complex_value(2), 32'h3FFF_3FFF};
        29: return {signed_b(7'h3F, 2'b10, 2'b00), signed_b(7'h3F, 2'b10, 2'b10), complex_value(2), 32'h0000_3FFF};
        30: return {signed_b(7'h3F, 2'b00, 2'b11), signed_b(7'h3F, 2'b10, 2'b01), complex_value(2), 32'h3FFF_3FFF};
        default: return {signed_b(7'h3F, 2'b00, 2'b10), signed_b(7'h3F, 2'b00, 2'b01), complex_value(2), 32'h0000_3FFF};
      endcase
    endfunction

    // The cancellation sweep has Im C = -Re C and equal parts of h, so the two products of
    // pairs 1 to 31 cancel and the partial sum is left at a depth set by the state's exponent.
    function logic [127:0] pair_beat(int n, int t);
      logic [15:0] scale;
      case (kind)
        SPECIAL_SIGN_SWEEP: return sign_sweep_pair(n);
        SPECIAL_LEADING_SWEEP: return leading_sweep_pair(n);
        SPECIAL_TIE_SWEEP: return {32'h0000_3838, 32'h0000_3838, complex_value(2), 32'h0000_3F80};
        SPECIAL_LIMIT_SWEEP: return {limit_b(), limit_b(), limit_complex(2), limit_complex(1)};
        SPECIAL_CANCEL_SWEEP: begin
          scale = {random.chance(50), 8'd127, 7'(random.bits32())};
          if (n == 0) return {64'd0, 16'h0000, scale, 32'h0000_3F80};
          return {64'd0, scale ^ 16'h8000, scale, 32'h0000_3F80};
        end
        default: return {b_value(), b_value(), complex_value(2), complex_value(1)};
      endcase
    endfunction

    // depth d = step % 35 below the cancelled terms, both signs at every depth
    function logic [15:0] leading_sweep_state(int step);
      return {1'(step / 35), 8'(135 - step % 35), 7'(random.bits32())};
    endfunction

    function logic [31:0] state_value(int n, int q);
      logic [15:0] part;
      int slot;
      case (kind)
        SPECIAL_TIE_SWEEP: begin
          part = {random.chance(25), 8'(127 + tile_exponent[tile]), 7'(random.bits32())};
          return {random.chance(25), 8'(127 + tile_exponent[tile]), 7'(random.bits32()), part};
        end
        SPECIAL_LIMIT_SWEEP: return limit_complex(0);
        SPECIAL_CANCEL_SWEEP: begin
          if (n == 0) return {random.chance(50), 8'd127, 7'(random.bits32()), random.chance(50), 8'd127, 7'(random.bits32())};
          part = {random.chance(50), 8'(127 + (n - 1 + 7 * q) % 32), 7'(random.bits32())};
          return {part, part};
        end
        SPECIAL_SIGN_SWEEP: begin
          slot = (q + n) % 4;
          return {slot[0], tile_magnitude[tile][14:0], slot[1], tile_magnitude[tile][14:0]};
        end
        SPECIAL_LEADING_SWEEP: begin
          if (n >= 28) return {q[0], 15'h3FFF, q[1], 15'h3FFF};
          return {leading_sweep_state(4 * n + q % 4 + 3 * tile + 17), leading_sweep_state(4 * n + q % 4 + 3 * tile)};
        end
        default: return complex_value(0);
      endcase
    endfunction
  endclass

  // where a group's request and column beats go among the previous group's pair beats: spread
  // evenly, or three to a gap in every gap or just ahead of the last beat of each pair, in the
  // first gaps that the order allows or in the last ones
  typedef enum int {
    SIDE_SPREAD,
    SIDE_EVERY_GAP_FIRST,
    SIDE_EVERY_GAP_LAST,
    SIDE_LAST_BEAT_FIRST,
    SIDE_LAST_BEAT_LAST
  } side_placement_t;

  // one request of K tokens over one column group, for all tiles
  class group_plan;
    int tokens;
    logic [7:0] pair_parts[$];
    logic [7:0] kind_error_tiles;
    logic [7:0] format_error_tiles;
    logic share_columns;
    special_kind_t special;
    side_placement_t side_placement;
    logic side_by_tile;
    logic [7:0] early_tiles;
    int early_after;
  endclass

  class session;
    int lanes;
    random_source random;
    value_source values;
    group_plan plans[$];
    operand_beat_t operands[$];
    state_beat_t state_beats[TILE_COUNT][$];
    logic [127:0] expected_state[TILE_COUNT][$];
    logic [31:0] expected_output[TILE_COUNT][$];
    logic [127:0] request_beats[TILE_COUNT];
    logic [127:0] column_beats[TILE_COUNT][10];
    int column_beat_count;

    function new(int lanes, random_source random, data_style_t style);
      this.lanes = lanes;
      this.random = random;
      this.values = new(random, style);
    endfunction

    function group_plan add_group(int tokens);
      group_plan plan;
      plan = new();
      plan.tokens = tokens;
      plan.pair_parts.push_back(8'hFF);
      plan.kind_error_tiles = 8'h00;
      plan.format_error_tiles = 8'h00;
      plan.share_columns = 1'b0;
      plan.special = SPECIAL_RANDOM;
      plan.side_placement = SIDE_SPREAD;
      plan.side_by_tile = 1'b0;
      plan.early_tiles = 8'h00;
      plan.early_after = 0;
      plans.push_back(plan);
      return plan;
    endfunction

    function int beats_per_group();
      return 32 * lanes;
    endfunction

    function logic [3:0] kind_of(logic [1:0] kind, int tokens);
      return {2'(tokens - 1), kind};
    endfunction

    // request and column beats of one group, round robin over the tiles or tile by tile
    function void group_operands(int group, ref operand_beat_t beats[$]);
      group_plan plan;
      logic [7:0] mask;
      int tokens;
      plan = plans[group];
      tokens = plan.tokens;
      beats.delete();
      if (plan.side_by_tile) begin
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          if (plan.share_columns && tile % 2 == 1) begin
            continue;
          end
          mask = (plan.share_columns) ? 8'(3 << tile) : 8'(1 << tile);
          beats.push_back('{kind: kind_of(2'd2, tokens), dest: mask, data: request_beats[tile]});
          for (int index = 0; index < column_beat_count; index++) begin
            beats.push_back('{kind: kind_of(2'd1, tokens), dest: mask, data: column_beats[tile][index]});
          end
        end
        return;
      end
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        if (plan.share_columns && tile % 2 == 1) begin
          continue;
        end
        mask = (plan.share_columns) ? 8'(3 << tile) : 8'(1 << tile);
        beats.push_back('{kind: kind_of(2'd2, tokens), dest: mask, data: request_beats[tile]});
      end
      for (int index = 0; index < column_beat_count; index++) begin
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          if (plan.share_columns && tile % 2 == 1) begin
            continue;
          end
          mask = (plan.share_columns) ? 8'(3 << tile) : 8'(1 << tile);
          beats.push_back('{kind: kind_of(2'd1, tokens), dest: mask, data: column_beats[tile][index]});
        end
      end
    endfunction

    // Request and column beats that follow each pair beat of a group, 'count' in all, none
    // before pair beat 'first_gap'. Rule 4 allows three between two pair beats, and the
    // beats left after the last pair beat all go there.
    function void side_gaps(side_placement_t placement, int count, int pair_count, int tokens, int first_gap, ref int gaps[$]);
      int slots[$];
      int left;
      int quota;
      gaps.delete();
      for (int i = 0; i < pair_count; i++) gaps.push_back(0);
      left = count;
      if (placement == SIDE_SPREAD) begin
        for (int i = first_gap; i < pair_count; i++) begin
          quota = (left + pair_count - i - 1) / (pair_count - i);
          if (pair_count - i > 1 && quota > 3) quota = 3;
          gaps[i] = quota;
          left -= quota;
        end
        return;
      end
      for (int i = first_gap; i < pair_count; i++) begin
        if (placement == SIDE_EVERY_GAP_FIRST || placement == SIDE_EVERY_GAP_LAST || (i + 2) % tokens == 0) slots.push_back(i);
      end
      if (placement == SIDE_EVERY_GAP_LAST || placement == SIDE_LAST_BEAT_LAST) begin
        for (int j = slots.size() - 1; j >= 0 && left > 0; j--) begin
          quota = (left > 3) ? 3 : left;
          gaps[slots[j]] = quota;
          left -= quota;
        end
      end else begin
        for (int j = 0; j < slots.size() && left > 0; j++) begin
          quota = (left > 3) ? 3 : left;
          gaps[slots[j]] = quota;
          left -= quota;
        end
      end
      gaps[pair_count - 1] += left;
    endfunction

    function void build();
      operand_beat_t beats[$];
      operand_beat_t side_beats[$];
      operand_beat_t pair_beats[$];
      int side_start[$];
      int pair_start[$];
      logic [127:0] pair_data[8][32][4];
      ssm_group_model model;
      group_plan plan;
      int tokens;
      int part_count;
      int part_of_tile[TILE_COUNT];
      operand_beat_t early_beats[$];
      int early_start[$];
      int gaps[$];
      int side_next;
      int side_end;
      int first_gap;
      int pair_count;
      logic [127:0] pair_beat;

      for (int group = 0; group < plans.size(); group++) begin
        plan = plans[group];
        tokens = plan.tokens;
        values.new_group(tokens, plan.special);
        part_count = plan.pair_parts.size();
        for (int part = 0; part < part_count; part++) begin
          for (int tile = 0; tile < TILE_COUNT; tile++) begin
            if (plan.pair_parts[part][tile]) begin
              part_of_tile[tile] = part;
            end
          end
        end

        // operands of this group
        column_beat_count = (tokens + 1) * (lanes / 2);
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          values.tile = tile;
          if (plan.share_columns && tile % 2 == 1) begin
            request_beats[tile] = request_beats[tile - 1];
            for (int index = 0; index < column_beat_count; index++) begin
              column_beats[tile][index] = column_beats[tile - 1][index];
            end
            continue;
          end
          for (int t = 0; t < 4; t++) begin
            request_beats[tile][32 * t +: 16] = values.weight(t, 1'b0);
            request_beats[tile][32 * t + 16 +: 16] = values.weight(t, 1'b1);
          end
          for (int index = 0; index < column_beat_count; index++) begin
            for (int i = 0; i < 16; i++) begin
              column_beats[tile][index][8 * i +: 8] = values.column_value(index / (lanes / 2), 8 * (index % (lanes / 2)) + i / 2, i % 2);
            end
          end
        end
        for (int part = 0; part < part_count; part++) begin
          for (int n = 0; n < 32; n++) begin
            for (int t = 0; t < tokens; t++) begin
              pair_data[part][n][t] = values.pair_beat(n, t);
            end
          end
        end

        // expected results
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          model = new(lanes, tokens);
          values.tile = tile;
          model.load_request(request_beats[tile]);
          for (int index = 0; index < column_beat_count; index++) begin
            model.load_column(index / (lanes / 2), index % (lanes / 2), column_beats[tile][index]);
          end
          for (int n = 0; n < 32; n++) begin
            for (int t = 0; t < tokens; t++) begin
              model.load_pair(n, t, pair_data[part_of_tile[tile]][n][t]);
            end
          end
          for (int beat = 0; beat < beats_per_group(); beat++) begin
            for (int element = 0; element < 4; element++) begin
              model.state_in[beat][32 * element +: 32] = values.state_value(model.beat_pair(beat), model.element_column(beat, element));
            end
            state_beats[tile].push_back('{data: model.state_in[beat], tokens: 3'(tokens), group: 16'(group)});
          end
          model.run();
          for (int beat = 0; beat < beats_per_group(); beat++) begin
            expected_state[tile].push_back(model.state_out[beat]);
          end
          for (int t = 0; t < tokens; t++) begin
            for (int q = 0; q < model.column_count(); q++) begin
              expected_output[tile].push_back(model.y[t][q]);
            end
          end
        end

        // request and column beats, with those of the early tiles apart
        side_start.push_back(side_beats.size());
        early_start.push_back(early_beats.size());
        group_operands(group, beats);
        foreach (beats[i]) begin
          if ((beats[i].dest & plan.early_tiles) != 8'h00) early_beats.push_back(beats[i]);
          else side_beats.push_back(beats[i]);
        end

        // pair beats, one copy per part, with a wrong K on one pair beat where asked
        pair_start.push_back(pair_beats.size());
        for (int n = 0; n < 32; n++) begin
          for (int t = 0; t < tokens; t++) begin
            for (int part = 0; part < part_count; part++) begin
              pair_beat = pair_data[part][n][t];
              if (n == 5 && t == 0 && (plan.pair_parts[part] & plan.kind_error_tiles) != 8'h00) begin
                pair_beats.push_back('{kind: kind_of(2'd0, tokens % 4 + 1), dest: plan.pair_parts[part] & plan.kind_error_tiles, data: pair_beat});
                if ((plan.pair_parts[part] & ~plan.kind_error_tiles) != 8'h00) begin
                  pair_beats.push_back('{kind: kind_of(2'd0, tokens), dest: plan.pair_parts[part] & ~plan.kind_error_tiles, data: pair_beat});
                end
              end else begin
                pair_beats.push_back('{kind: kind_of(2'd0, tokens), dest: plan.pair_parts[part], data: pair_beat});
              end
            end
          end
        end
      end
      side_start.push_back(side_beats.size());
      early_start.push_back(early_beats.size());
      pair_start.push_back(pair_beats.size());

      // group 0's request and column beats go first
      for (int i = side_start[0]; i < side_start[1]; i++) begin
        operands.push_back(side_beats[i]);
      end

      // The next group's request and column beats follow the first 12 pair beats of this group.
      // Those of the early tiles of the group after it break rule 3 and follow pair beat
      // early_after of this group.
      for (int group = 0; group < plans.size(); group++) begin
        plan = plans[group];
        pair_count = pair_start[group + 1] - pair_start[group];
        first_gap = 12 * plan.pair_parts.size() - 1;
        side_next = side_start[group + 1];
        side_end = (group + 1 < plans.size()) ? side_start[group + 2] : side_next;
        side_gaps((group + 1 < plans.size()) ? plans[group + 1].side_placement : SIDE_SPREAD, side_end - side_next, pair_count, plan.tokens, first_gap, gaps);
        for (int i = 0; i < pair_count; i++) begin
          operands.push_back(pair_beats[pair_start[group] + i]);
          if (i == 2 && plan.format_error_tiles != 8'h00) begin
            operands.push_back('{kind: kind_of(2'd3, plan.tokens), dest: plan.format_error_tiles, data: {random.bits32(), random.bits32(), random.bits32(), random.bits32()}});
          end
          for (int j = 0; j < gaps[i]; j++) begin
            operands.push_back(side_beats[side_next]);
            side_next++;
          end
          if (group + 2 < plans.size() && i + 1 == plans[group + 2].early_after) begin
            for (int j = early_start[group + 2]; j < early_start[group + 3]; j++) begin
              operands.push_back(early_beats[j]);
            end
          end
        end
      end
    endfunction
  endclass

endpackage
