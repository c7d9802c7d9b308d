module ssm_state_in_stage
  import ssm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready_enable,

  input  logic [TILES-1:0]                    state_in_valid,
  output logic [TILES-1:0]                    state_in_ready,
  input  logic [TILES*STATE_BITS-1:0]         state_in_data,

  input  logic [TILES-1:0]                    tile_grant,
  output logic [TILES-1:0]                    tile_valid,
  output logic [TILES-1:0][STATE_BITS-1:0]    tile_data
);

  // ready is the tile's grant of the previous cycle
  always_ff @(posedge clk) begin
    state_in_ready <= tile_grant & {TILES{ready_enable}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= state_in_valid & state_in_ready;
    end
  end

  // data loads under ready alone, which keeps the input port out of the enable
  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (state_in_ready[k]) begin
        tile_data[k] <= state_in_data[k*STATE_BITS +: STATE_BITS];
      end
    end
  end

endmodule
