module ssm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_sync
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // the second stage ends the two-flop synchronizer and leads the reset register by one cycle,
  // so readies fall before the logic behind them enters reset
  assign rst_n_early = test_mode ? rst_n : stage[1];
  assign rst_n_sync = test_mode ? rst_n : stage[2];

endmodule
