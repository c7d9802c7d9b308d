// a gate-level tile beside each RTL tile of the cluster bench, on the same inputs, with every
// known output of the RTL tile compared at each falling clock edge from the first reset edge on
module ssm_tile_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic         state_in_grant,
  input logic         state_in_valid,
  input logic [127:0] state_in_data,
  input logic         state_out_valid,
  input logic         state_out_ready,
  input logic [127:0] state_out_data,
  input logic         op_valid,
  input logic [3:0]   op_kind,
  input logic [127:0] op_data,
  input logic         op_pair_room,
  input logic         op_queue_room,
  input logic         out_valid,
  input logic         out_ready,
  input logic [31:0]  out_data,
  input logic         cfg_clock_gate_enable,
  input logic         sts_busy,
  input logic         sts_beat_done,
  input logic         sts_kind_error,
  input logic         sts_format_error
);

  logic [15:0]  gate_scan_out;
  logic         gate_state_in_grant;
  logic         gate_state_out_valid;
  logic [127:0] gate_state_out_data;
  logic         gate_op_pair_room;
  logic         gate_op_queue_room;
  logic         gate_out_valid;
  logic [31:0]  gate_out_data;
  logic         gate_sts_busy;
  logic         gate_sts_beat_done;
  logic         gate_sts_kind_error;
  logic         gate_sts_format_error;

  ssm_tile_gates u_gates (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (gate_scan_out),
    .state_in_grant        (gate_state_in_grant),
    .state_in_valid        (state_in_valid),
    .state_in_data         (state_in_data),
    .state_out_valid       (gate_state_out_valid),
    .state_out_ready       (state_out_ready),
    .state_out_data        (gate_state_out_data),
    .op_valid              (op_valid),
    .op_kind               (op_kind),
    .op_data               (op_data),
    .op_pair_room          (gate_op_pair_room),
    .op_queue_room         (gate_op_queue_room),
    .out_valid             (gate_out_valid),
    .out_ready             (out_ready),
    .out_data              (gate_out_data),
    .cfg_clock_gate_enable (cfg_clock_gate_enable),
    .sts_busy              (gate_sts_busy),
    .sts_beat_done         (gate_sts_beat_done),
    .sts_kind_error        (gate_sts_kind_error),
    .sts_format_error      (gate_sts_format_error)
  );

  // scan_out is left out, since the synthesized netlist has no chains yet
  localparam int WIDTH = 169;

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] actual;
  assign expected = {state_in_grant, state_out_valid, state_out_data, op_pair_room, op_queue_room, out_valid, out_data,
                     sts_busy, sts_beat_done, sts_kind_error, sts_format_error};
  assign actual = {gate_state_in_grant, gate_state_out_valid, gate_state_out_data, gate_op_pair_room, gate_op_queue_room,
                   gate_out_valid, gate_out_data, gate_sts_busy, gate_sts_beat_done, gate_sts_kind_error,
                   gate_sts_format_error};

  logic reset_seen = 1'b0;
  int compared = 0;
  int mismatches = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // a bit that the RTL leaves unknown is not compared
  always @(negedge clk) begin
    if (reset_seen) begin
      compared++;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (!$isunknown(expected[bit_index]) && actual[bit_index] !== expected[bit_index]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $error("shadow %m: output bit %0d is %b in the netlist, %b in the RTL", bit_index, actual[bit_index], expected[bit_index]);
          end
          break;
        end
      end
    end
  end

  final begin
    $display("shadow %m: %0d cycles compared, %0d with a difference", compared, mismatches);
  end

endmodule

bind ssm_tile ssm_tile_shadow u_shadow (.*);
