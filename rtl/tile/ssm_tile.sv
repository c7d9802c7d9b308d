module ssm_tile
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         state_in_grant,
  input  logic         state_in_valid,
  input  logic [127:0] state_in_data,

  output logic         state_out_valid,
  input  logic         state_out_ready,
  output logic [127:0] state_out_data,

  input  logic         op_valid,
  input  logic [3:0]   op_kind,
  input  logic [127:0] op_data,
  output logic         op_pair_room,
  output logic         op_queue_room,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,

  input  logic         cfg_clock_gate_enable,
  output logic         sts_busy,
  output logic         sts_beat_done,
  output logic         sts_kind_error,
  output logic         sts_format_error
);

  // chains are stitched after placement
  assign scan_out = '0;

  // stream ingress
  logic         pair_write;
  logic [127:0] pair_write_data;
  logic [4:0]   pair_write_pointer;
  logic [3:0]   pair_free;
  logic         pair_release;
  logic [2:0]   pair_read_entry;
  logic [127:0] pair_read_data;
  logic         queue_valid;
  logic         queue_request;
  logic [1:0]   queue_tokens;
  logic [127:0] queue_data;
  logic         queue_pop;
  logic         ingress_busy;
  logic         pair_busy;

  ssm_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_data       (op_data),
    .op_pair_room  (op_pair_room),
    .op_queue_room (op_queue_room),
    .pair_free     (pair_free),
    .pair_release  (pair_release),
    .pair_write    (pair_write),
    .pair_data     (pair_write_data),
    .queue_valid   (queue_valid),
    .queue_request (queue_request),
    .queue_tokens  (queue_tokens),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop),
    .busy          (ingress_busy),
    .kind_error    (sts_kind_error),
    .format_error  (sts_format_error)
  );

  ssm_pair_buffer u_pair_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (pair_write),
    .write_data    (pair_write_data),
    .write_pointer (pair_write_pointer),
    .free          (pair_free),
    .release_entry (pair_release),
    .read_entry    (pair_read_entry),
    .read_data     (pair_read_data),
    .busy          (pair_busy)
  );

  logic [1:0]              bank_ready;
  logic [1:0][1:0]         bank_tokens;
  logic                    bank_release;
  logic                    bank_release_index;
  logic                    column_read_bank;
  logic [1:0]              column_read_token;
  logic [1:0]              column_read_column;
  logic [LANES-1:0][15:0]  column_x;
  logic [LANES-1:0][15:0]  column_x_prev;
  logic [15:0]             column_beta;
  logic [15:0]             column_gamma;
  logic                    bank_busy;

  ssm_column_banks u_column_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .queue_valid   (queue_valid),
    .queue_request (queue_request),
    .queue_tokens  (queue_tokens),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop),
    .bank_ready    (bank_ready),
    .bank_tokens   (bank_tokens),
    .release_bank  (bank_release),
    .release_index (bank_release_index),
    .read_bank     (column_read_bank),
    .read_token    (column_read_token),
    .read_column   (column_read_column),
    .read_x        (column_x),
    .read_x_prev   (column_x_prev),
    .read_beta     (column_beta),
    .read_gamma    (column_gamma),
    .busy          (bank_busy)
  );

  // pass sequencer
  logic                   collection_clear;
  logic                   collection_issue;
  logic [1:0]             collection_tokens;
  logic [3:0]             egress_free;
  logic                   egress_push;
  logic                   egress_hold;
  logic                   issue_valid;
  logic                   issue_new;
  logic [LANES-1:0][31:0] issue_state;
  logic [1:0]             issue_token;
  logic [1:0]             issue_column;
  logic                   issue_last_token;
  logic                   issue_first_pair;
  logic                   issue_last_pair;
  logic [31:0]            issue_a;
  logic [31:0]            issue_c;
  logic [31:0]            issue_b;
  logic [31:0]            issue_b_prev;
  logic [LANES-1:0][15:0] issue_x;
  logic [LANES-1:0][15:0] issue_x_prev;
  logic [15:0]            issue_beta;
  logic [15:0]            issue_gamma;
  logic                   sequencer_busy;

  ssm_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .state_in_grant     (state_in_grant),
    .state_in_valid     (state_in_valid),
    .state_in_data      (state_in_data),
    .pair_write_pointer (pair_write_pointer),
    .pair_release       (pair_release),
    .pair_read_entry    (pair_read_entry),
    .pair_read_data     (pair_read_data),
    .bank_ready         (bank_ready),
    .bank_tokens        (bank_tokens),
    .bank_release       (bank_release),
    .bank_release_index (bank_release_index),
    .column_read_bank   (column_read_bank),
    .column_read_token  (column_read_token),
    .column_read_column (column_read_column),
    .column_x           (column_x),
    .column_x_prev      (column_x_prev),
    .column_beta        (column_beta),
    .column_gamma       (column_gamma),
    .collection_clear   (collection_clear),
    .collection_issue   (collection_issue),
    .collection_tokens  (collection_tokens),
    .egress_free        (egress_free),
    .egress_push        (egress_push),
    .egress_hold        (egress_hold),
    .issue_valid        (issue_valid),
    .issue_new          (issue_new),
    .issue_state        (issue_state),
    .issue_token        (issue_token),
    .issue_column       (issue_column),
    .issue_last_token   (issue_last_token),
    .issue_first_pair   (issue_first_pair),
    .issue_last_pair    (issue_last_pair),
    .issue_a            (issue_a),
    .issue_c            (issue_c),
    .issue_b            (issue_b),
    .issue_b_prev       (issue_b_prev),
    .issue_x            (issue_x),
    .issue_x_prev       (issue_x_prev),
    .issue_beta         (issue_beta),
    .issue_gamma        (issue_gamma),
    .busy               (sequencer_busy)
  );

  // lanes
  logic [LANES-1:0]       lane_clock;
  logic [LANES-1:0]       lane_clock_enable;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result_state;
  logic [LANES-1:0]       y_valid;
  logic [LANES-1:0][1:0]  y_token;
  logic [LANES-1:0][1:0]  y_column;
  logic [LANES-1:0][31:0] y_value;
  logic [LANES-1:0]       lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    // y_valid holds its value while the gate is closed, so the gate stays open for the
    // edge that clears it.
    assign lane_clock_enable[lane] = !rst_n || !cfg_clock_gate_enable || issue_valid
                                     || lane_busy[lane] || y_valid[lane];

    ssm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_clock_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    ssm_lane u_lane (
      .clk              (lane_clock[lane]),
      .rst_n            (rst_n),
      .issue_valid      (issue_valid),
      .issue_new        (issue_new),
      .issue_state      (issue_state[lane]),
      .issue_token      (issue_token),
      .issue_column     (issue_column),
      .issue_last_token (issue_last_token),
      .issue_first_pair (issue_first_pair),
      .issue_last_pair  (issue_last_pair),
      .issue_a          (issue_a),
      .issue_c          (issue_c),
      .issue_b          (issue_b),
      .issue_b_prev     (issue_b_prev),
      .issue_x          (issue_x[lane]),
      .issue_x_prev     (issue_x_prev[lane]),
      .issue_beta       (issue_beta),
      .issue_gamma      (issue_gamma),
      .result_valid     (result_valid[lane]),
      .result_state     (result_state[lane]),
      .y_valid          (y_valid[lane]),
      .y_token          (y_token[lane]),
      .y_column         (y_column[lane]),
      .y_value          (y_value[lane]),
      .busy             (lane_busy[lane])
    );
  end

  // BF16 egress
  logic egress_busy;

  ssm_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .reserve         (state_in_valid),
    .free            (egress_free),
    .hold            (egress_hold),
    .push            (egress_push),
    .result          (result_state),
    .state_out_valid (state_out_valid),
    .state_out_ready (state_out_ready),
    .state_out_data  (state_out_data),
    .beat_done       (sts_beat_done),
    .busy            (egress_busy)
  );

  // output collection
  logic collection_busy;

  ssm_collection u_collection (
    .clk          (clk),
    .rst_n        (rst_n),
    .y_valid      (y_valid),
    .y_token      (y_token),
    .y_column     (y_column),
    .y_value      (y_value),
    .issue        (collection_issue),
    .issue_tokens (collection_tokens),
    .clear        (collection_clear),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .busy         (collection_busy)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_busy <= 1'b0;
    else
      sts_busy <= ingress_busy || pair_busy || bank_busy || sequencer_busy || egress_busy
                  || collection_busy || lane_busy != '0;
  end

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  result_in_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    result_valid == {LANES{egress_push || egress_hold}});

endmodule
