`timescale 1ns/1ps

module scan_flush_tile_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 1000;
  localparam int MARKER = 24;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ssm_tile dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .test_mode             (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .state_in_grant        (),
    .state_in_valid        (1'b0),
    .state_in_data         ('0),
    .state_out_valid       (),
    .state_out_ready       (1'b1),
    .state_out_data        (),
    .op_valid              (1'b0),
    .op_kind               ('0),
    .op_data               ('0),
    .op_pair_room          (),
    .op_queue_room         (),
    .out_valid             (),
    .out_ready             (1'b1),
    .out_data              (),
    .cfg_clock_gate_enable (1'b1),
    .sts_busy              (),
    .sts_beat_done         (),
    .sts_kind_error        (),
    .sts_format_error      ()
  );

  // a marker that names the chain, then 0011 repeated
  function automatic logic pattern(int chain, int cycle);
    logic [MARKER-1:0] marker;
    marker = {8'b11101000, 8'(chain), ~8'(chain)};
    if (cycle < MARKER)
      return marker[MARKER-1-cycle];
    return ((cycle - MARKER) % 4) >= 2;
  endfunction

  always #5 clk = !clk;

  // inputs change on the falling edge, and scan_out is read just before the rising edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #2.5;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
