`timescale 1ns/1ps

module reset_xcheck_tile_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROLS = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire  [CONTROLS-1:0] control;
  string names [CONTROLS] = '{"state_in_grant", "state_out_valid", "op_pair_room", "out_valid",
                              "sts_busy", "sts_beat_done", "sts_kind_error", "sts_format_error",
                              "op_queue_room"};
  int unknown_cycles [CONTROLS];
  int start_unknown = 0;
  int faults = 0;

  // data inputs stay unknown, as they are behind registers without reset at the top
  ssm_tile dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               ('x),
    .scan_out              (),
    .state_in_grant        (control[0]),
    .state_in_valid        (1'b0),
    .state_in_data         ('x),
    .state_out_valid       (control[1]),
    .state_out_ready       (1'b1),
    .state_out_data        (),
    .op_valid              (1'b0),
    .op_kind               ('x),
    .op_data               ('x),
    .op_pair_room          (control[2]),
    .op_queue_room         (control[8]),
    .out_valid             (control[3]),
    .out_ready             (1'b1),
    .out_data              (),
    .cfg_clock_gate_enable (1'b1),
    .sts_busy              (control[4]),
    .sts_beat_done         (control[5]),
    .sts_kind_error        (control[6]),
    .sts_format_error      (control[7])
  );

  always #0.4165 clk = !clk;

  initial begin
    // every flop starts unknown, which the outputs show before the first edge
    #0.2;
    for (int index = 0; index < CONTROLS; index++)
      start_unknown += $isunknown(control[index]);
    $display("start: %0d of %0d control outputs unknown before the first edge", start_unknown, CONTROLS);

    // reset at its minimum length, released half a cycle after its last edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0)
            $display("unknown %s = %b in cycle %0d after reset", names[index], control[index], cycle);
          unknown_cycles[index]++;
        end
      end
      @(negedge clk);
    end

    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %-16s %b  unknown in %0d of %0d cycles", names[index], control[index], unknown_cycles[index], CHECK_CYCLES);
      if (unknown_cycles[index] > 0)
        faults++;
    end
    if (faults > 0)
      $error("%0d control outputs unknown after reset", faults);
    else
      $display("reset check: %0d control outputs known in %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
