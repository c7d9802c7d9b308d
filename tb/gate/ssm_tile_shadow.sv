// a gate-level tile beside each RTL tile of the cluster bench, on the same inputs, with every
// known output of the RTL tile compared at each falling clock edge from the first reset edge on,
// and the state and output data only while their valid is 1, as the interface defines them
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
  assign expected = {state_in_grant, state_out_valid, state_out_valid === 1'b1 ? state_out_data : 128'bx, op_pair_room,
                     op_queue_room, out_valid, out_valid === 1'b1 ? out_data : 32'bx, sts_busy, sts_beat_done,
                     sts_kind_error, sts_format_error};
  assign actual = {gate_state_in_grant, gate_state_out_valid, gate_state_out_data, gate_op_pair_room, gate_op_queue_room,
                   gate_out_valid, gate_out_data, gate_sts_busy, gate_sts_beat_done, gate_sts_kind_error,
                   gate_sts_format_error};

  function automatic string output_name(int bit_index);
    if (bit_index == 168) return "state_in_grant";
    if (bit_index == 167) return "state_out_valid";
    if (bit_index >= 39) return $sformatf("state_out_data[%0d]", bit_index - 39);
    if (bit_index == 38) return "op_pair_room";
    if (bit_index == 37) return "op_queue_room";
    if (bit_index == 36) return "out_valid";
    if (bit_index >= 4) return $sformatf("out_data[%0d]", bit_index - 4);
    if (bit_index == 3) return "sts_busy";
    if (bit_index == 2) return "sts_beat_done";
    if (bit_index == 1) return "sts_kind_error";
    return "sts_format_error";
  endfunction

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
            $error("shadow %m: %s is %b in the netlist, %b in the RTL", output_name(bit_index), actual[bit_index], expected[bit_index]);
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
