module ssm_sequencer
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         state_in_grant,
  input  logic         state_in_valid,
  input  logic [127:0] state_in_data,

  input  logic [4:0]   pair_write_pointer,
  output logic         pair_release,
  output logic [2:0]   pair_read_entry,
  input  logic [127:0] pair_read_data,

  input  logic [1:0]              bank_ready,
  input  logic [1:0][1:0]         bank_tokens,
  output logic                    bank_release,
  output logic                    bank_release_index,
  output logic                    column_read_bank,
  output logic [1:0]              column_read_token,
  output logic [1:0]              column_read_column,
  input  logic [LANES-1:0][15:0]  column_x,
  input  logic [LANES-1:0][15:0]  column_x_prev,
  input  logic [15:0]             column_beta,
  input  logic [15:0]             column_gamma,

  input  logic         collection_clear,
  output logic         collection_issue,
  output logic [1:0]   collection_tokens,

  input  logic [3:0]   egress_free,
  output logic         egress_push,
  output logic         egress_hold,

  output logic                   issue_valid,
  output logic                   issue_new,
  output logic [LANES-1:0][31:0] issue_state,
  output logic [1:0]             issue_token,
  output logic [1:0]             issue_column,
  output logic                   issue_last_token,
  output logic                   issue_first_pair,
  output logic                   issue_last_pair,
  output logic [31:0]            issue_a,
  output logic [31:0]            issue_c,
  output logic [31:0]            issue_b,
  output logic [31:0]            issue_b_prev,
  output logic [LANES-1:0][15:0] issue_x,
  output logic [LANES-1:0][15:0] issue_x_prev,
  output logic [15:0]            issue_beta,
  output logic [15:0]            issue_gamma,

  output logic busy
);

  // LANES = 2 splits a state beat into two chain slots that issue in successive cycles
  localparam int SLOTS_PER_BEAT = 4 / LANES;
  localparam logic [1:0] LAST_BEAT = 2'(LANES - 1);

  typedef struct packed {
    logic       bank;
    logic [4:0] pair;
    logic [1:0] column;
    logic [1:0] token;
    logic [1:0] tokens;
    logic [2:0] entry;
    logic       last_token;
  } chain_tag_t;

  // arrival position: the beat that the next state_in_valid brings
  logic       arrival_bank;
  logic [4:0] arrival_pair;
  logic [1:0] arrival_beat;
  logic [4:0] arrival_base;
  logic [1:0] arrival_tokens;
  logic       following_bank;
  logic [4:0] following_pair;
  logic [1:0] following_beat;
  logic [4:0] following_base;
  logic       arrival_next_bank;
  logic [4:0] arrival_next_pair;
  logic [1:0] arrival_next_beat;
  logic [4:0] arrival_next_base;

  assign arrival_tokens = bank_tokens[arrival_bank];

  always_comb begin
    following_bank = arrival_bank;
    following_pair = arrival_pair;
    following_beat = arrival_beat + 2'd1;
    following_base = arrival_base;
    if (arrival_beat == LAST_BEAT) begin
      following_bank = arrival_bank ^ (arrival_pair == 5'd31);
      following_pair = arrival_pair + 5'd1;
      following_beat = 2'd0;
      following_base = arrival_base + 5'(arrival_tokens) + 5'd1;
    end
  end

  assign arrival_next_bank = state_in_valid ? following_bank : arrival_bank;
  assign arrival_next_pair = state_in_valid ? following_pair : arrival_pair;
  assign arrival_next_beat = state_in_valid ? following_beat : arrival_beat;
  assign arrival_next_base = state_in_valid ? following_base : arrival_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_bank <= 1'b0;
      arrival_pair <= '0;
      arrival_beat <= '0;
      arrival_base <= '0;
    end else begin
      arrival_bank <= arrival_next_bank;
      arrival_pair <= arrival_next_pair;
      arrival_beat <= arrival_next_beat;
      arrival_base <= arrival_next_base;
    end
  end

  // next issue, registered a cycle ahead
  logic       recirculate;
  chain_tag_t fetch_tag;

  // grant position: arrival position plus the grants whose beats have not arrived yet
  logic       grant_previous;
  logic       grant_earlier;
  logic [1:0] outstanding;
  logic [2:0] beat_sum;
  logic       pair_step;
  logic       grant_bank;
  logic [4:0] grant_pair;
  logic [1:0] grant_beat;
  logic [4:0] grant_base;
  logic [1:0] grant_tokens;
  logic [4:0] pair_distance;

  assign outstanding = 2'(state_in_grant) + 2'(grant_previous) + 2'(grant_earlier);
  assign beat_sum = 3'(arrival_beat) + 3'(outstanding);
  assign pair_step = beat_sum >= 3'(LANES);
  assign grant_beat = pair_step ? 2'(beat_sum - 3'(LANES)) : 2'(beat_sum);
  assign grant_pair = arrival_pair + 5'(pair_step);
  assign grant_bank = arrival_bank ^ (pair_step && arrival_pair == 5'd31);
  assign grant_base = pair_step ? arrival_base + 5'(arrival_tokens) + 5'd1 : arrival_base;
  assign grant_tokens = bank_tokens[grant_bank];
  assign pair_distance = pair_write_pointer - grant_base;

  // cycles until the last token of the youngest chain issues
  // A chain of a group with fewer tokens would otherwise finish ahead of the chains before
  // it, so a grant waits until its own last token comes after theirs.
  logic [3:0] final_distance;
  logic [4:0] grant_span;

  assign grant_span = (5'(grant_tokens) + 5'd1) << 2;

  // grant rules
  logic slot_free;
  logic in_order;
  logic pairs_present;
  logic columns_present;
  logic collection_room;
  logic egress_room;
  logic grant_next;

  logic next_issue;
  logic next_issue_returns;
  logic second_half;

  // the issue of the next cycle is known now, and a chain that is not on its last token
  // comes back to the same loop slot four cycles later
  assign next_issue = recirculate || state_in_valid || second_half;
  assign next_issue_returns = next_issue && !fetch_tag.last_token;

  if (SLOTS_PER_BEAT == 2) begin : two_slots
    // a grant takes two successive loop slots, so grants never come in successive cycles
    assign slot_free = !(issue_valid && !issue_last_token) && !next_issue_returns && !state_in_grant;
  end else begin : one_slot
    assign slot_free = !(issue_valid && !issue_last_token);
  end
  assign pairs_present = !pair_distance[4] && pair_distance[3:0] > 4'(grant_tokens);
  assign columns_present = bank_ready[grant_bank];
  assign collection_room = collection_clear || !(grant_pair == 5'd31 && grant_beat == 2'd0);
  assign egress_room = 4'(outstanding) < egress_free;
  assign in_order = grant_span > 5'(final_distance);
  assign grant_next = slot_free && pairs_present && columns_present && collection_room && egress_room
                      && in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_in_grant <= 1'b0;
      grant_previous <= 1'b0;
      grant_earlier <= 1'b0;
      final_distance <= '0;
    end else begin
      state_in_grant <= grant_next;
      if (grant_next)
        final_distance <= 4'(grant_span - 5'd1);
      else if (final_distance != 4'd0)
        final_distance <= final_distance - 4'd1;
      grant_previous <= state_in_grant;
      grant_earlier <= grant_previous;
    end
  end

  // loop stages as seen by the tile
  chain_tag_t issue_tag;
  logic [3:1] stage_valid;
  chain_tag_t stage_tag [3:1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= issue_tag;
    stage_tag[2] <= stage_tag[1];
    stage_tag[3] <= stage_tag[2];
  end

  // next issue: the recirculating chain, else a new chain from state_in
  // The tag of the next issue is registered a cycle ahead, so the operand read selects
  // start at flops. A chain recirculates when it leaves stage 3 short of its last token.
  logic       recirculate_next;
  chain_tag_t fetch_next;
  chain_tag_t new_tag;
  chain_tag_t recirculate_tag;
  chain_tag_t second_half_tag;
  logic [1:0] new_tokens;

  assign recirculate_next = stage_valid[2] && !stage_tag[2].last_token;
  assign new_tokens = bank_tokens[arrival_next_bank];

  always_comb begin
    new_tag.bank = arrival_next_bank;
    new_tag.pair = arrival_next_pair;
    new_tag.column = SLOTS_PER_BEAT == 2 ? {arrival_next_beat[0], 1'b0} : arrival_next_beat;
    new_tag.token = 2'd0;
    new_tag.tokens = new_tokens;
    new_tag.entry = arrival_next_base[2:0];
    new_tag.last_token = new_tokens == 2'd0;

    recirculate_tag = stage_tag[2];
    recirculate_tag.token = stage_tag[2].token + 2'd1;
    recirculate_tag.entry = stage_tag[2].entry + 3'd1;
    recirculate_tag.last_token = stage_tag[2].token + 2'd1 == stage_tag[2].tokens;

    second_half_tag = fetch_tag;
    second_half_tag.column = fetch_tag.column | 2'd1;

    if (SLOTS_PER_BEAT == 2 && state_in_valid)
      fetch_next = second_half_tag;
    else if (recirculate_next)
      fetch_next = recirculate_tag;
    else
      fetch_next = new_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      recirculate <= 1'b0;
    else
      recirculate <= recirculate_next;
  end

  always_ff @(posedge clk) begin
    fetch_tag <= fetch_next;
  end

  assign pair_read_entry = fetch_tag.entry;
  assign column_read_bank = fetch_tag.bank;
  assign column_read_token = fetch_tag.token;
  assign column_read_column = fetch_tag.column;

  // second half of a split beat
  logic [LANES-1:0][31:0] state_upper;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_half <= 1'b0;
    else
      second_half <= SLOTS_PER_BEAT == 2 && state_in_valid;
  end

  always_ff @(posedge clk) begin
    state_upper <= state_in_data[127 -: 32 * LANES];
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= recirculate || state_in_valid || second_half;
    end
  end

  always_ff @(posedge clk) begin
    issue_new <= !recirculate;
    issue_tag <= fetch_tag;
    issue_first_pair <= fetch_tag.pair == 5'd0;
    issue_last_pair <= fetch_tag.pair == 5'd31;
    issue_state <= second_half ? state_upper : state_in_data[32*LANES-1:0];
    issue_a <= pair_read_data[31:0];
    issue_c <= pair_read_data[63:32];
    issue_b <= pair_read_data[95:64];
    issue_b_prev <= pair_read_data[127:96];
    issue_x <= column_x;
    issue_x_prev <= column_x_prev;
    issue_beta <= column_beta;
    issue_gamma <= column_gamma;
  end

  assign issue_token = issue_tag.token;
  assign issue_column = issue_tag.column;
  assign issue_last_token = issue_tag.last_token;

  // releases follow the last column of a pair
  assign pair_release = issue_valid && issue_tag.column == 2'd3;
  assign bank_release = pair_release && issue_last_pair && issue_tag.last_token;
  assign bank_release_index = issue_tag.bank;

  assign collection_issue = issue_valid && issue_last_pair;
  assign collection_tokens = issue_tag.tokens;

  // egress loads beside the fourth loop stage
  // A split beat leaves once its second half finishes, one cycle after the first half.
  logic result_step;

  assign result_step = stage_valid[3] && stage_tag[3].last_token;
  assign egress_push = result_step && (SLOTS_PER_BEAT == 1 || stage_tag[3].column[0]);
  assign egress_hold = result_step && SLOTS_PER_BEAT == 2 && !stage_tag[3].column[0];

  assign busy = issue_valid || stage_valid != 3'd0;

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  issue_collision: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(recirculate && (state_in_valid || second_half)) && !(state_in_valid && second_half));

  second_half_collision: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(state_in_valid && recirculate_next && SLOTS_PER_BEAT == 2));

  state_in_without_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(state_in_valid && !grant_earlier));

endmodule
