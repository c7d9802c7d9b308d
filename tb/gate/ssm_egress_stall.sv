`timescale 1ns/1ps

// sparse state_out_ready on every tile of the cluster bench, with +egress_stall
module ssm_egress_stall
  import ssm_pkg::*;
(
  input logic             clk,
  input logic [TILES-1:0] state_out_valid,
  input logic             finished
);

  // In each window the readies stay low until every tile's egress queue is full and its
  // credits are spent, then rise for single cycles. Each such cycle frees one credit, so one
  // beat joins the queue while the beats ahead of it wait, and every queue entry holds a beat
  // while later beats' first halves arrive. The bench's scoreboard checks every beat.
  localparam int START_CYCLES = 300;
  localparam int FILL_CYCLES = 128;
  localparam int PULSES = 12;
  localparam int GAP_CYCLES = 192;
  localparam int SPACINGS[8] = '{24, 12, 32, 9, 40, 20, 28, 16};
  localparam int MIN_TAKEN = 200;

  logic [TILES-1:0] ready = '0;
  int windows = 0;
  int taken[TILES];
  int offered[TILES];

  // The readies change a quarter period after the rising edge, away from the edge at which the
  // tiles sample them and from the falling edge at which the bench reads them.
  task automatic next_cycle();
    @(posedge clk);
    #(ssm_cluster_tb.period_ns / 4.0);
  endtask

  task automatic stall_window(int spacing);
    int phase;
    for (int i = 0; i < FILL_CYCLES + PULSES * spacing + TILES && !finished; i++) begin
      for (int k = 0; k < TILES; k++) begin
        phase = i - FILL_CYCLES - k;
        ready[k] = phase >= 0 && phase % spacing == 0 && phase / spacing < PULSES;
        if (ready[k]) begin
          offered[k]++;
          if (state_out_valid[k] === 1'b1) taken[k]++;
        end
      end
      force ssm_cluster_tb.state_out_ready = ready;
      next_cycle();
    end
    release ssm_cluster_tb.state_out_ready;
  endtask

  initial begin
    for (int k = 0; k < TILES; k++) begin
      taken[k] = 0;
      offered[k] = 0;
    end
    if ($test$plusargs("egress_stall")) begin
      repeat (START_CYCLES) next_cycle();
      while (!finished) begin
        $display("egress stall window %0d: single-cycle readies %0d cycles apart", windows, SPACINGS[windows % 8]);
        stall_window(SPACINGS[windows % 8]);
        windows++;
        repeat (GAP_CYCLES) begin
          if (!finished) next_cycle();
        end
      end
    end
  end

  // A run that ends before every spacing has had its window, or whose single-cycle readies
  // found few beats, has not tested the queue.
  final begin
    if ($test$plusargs("egress_stall")) begin
      for (int k = 0; k < TILES; k++) begin
        $display("egress stall tile %0d: %0d of %0d single-cycle readies took a beat", k, taken[k], offered[k]);
        if (taken[k] < MIN_TAKEN) $error("egress stall tile %0d: %0d beats taken on single-cycle readies, at least %0d expected", k, taken[k], MIN_TAKEN);
      end
      if (windows < 8) $error("egress stall: %0d windows, expected one for each of the 8 spacings", windows);
    end
  end

endmodule

// The bench's own runs leave this file out, and with it they are unchanged unless a run asks
// for the windows.
bind ssm_cluster_tb ssm_egress_stall u_egress_stall (
  .clk(clk),
  .state_out_valid(state_out_valid),
  .finished(finished)
);
