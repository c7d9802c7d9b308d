module ssm_state_out_stage
  import ssm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready_enable,

  input  logic [TILES-1:0]                    tile_valid,
  output logic [TILES-1:0]                    tile_ready,
  input  logic [TILES-1:0][STATE_BITS-1:0]    tile_data,

  output logic [TILES-1:0]                    state_out_valid,
  input  logic [TILES-1:0]                    state_out_ready,
  output logic [TILES*STATE_BITS-1:0]         state_out_data
);

  logic [TILES-1:0]                 skid_valid;
  logic [TILES-1:0][STATE_BITS-1:0] skid_data;
  logic [TILES-1:0]                 incoming;
  logic [TILES-1:0]                 advance;
  logic [TILES-1:0]                 skid_valid_next;

  assign incoming = tile_valid & tile_ready;
  assign advance = ~state_out_valid | state_out_ready;
  assign skid_valid_next = ~advance & (skid_valid | incoming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_out_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (advance[k]) begin
          state_out_valid[k] <= skid_valid[k] | incoming[k];
        end
      end
      skid_valid <= skid_valid_next;
    end
  end

  // the ready towards the tile is high only while the skid entry is empty
  always_ff @(posedge clk) begin
    tile_ready <= ~skid_valid_next & {TILES{ready_enable}};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (!skid_valid[k]) begin
        skid_data[k] <= tile_data[k];
      end
      if (advance[k]) begin
        state_out_data[k*STATE_BITS +: STATE_BITS] <= skid_valid[k] ? skid_data[k] : tile_data[k];
      end
    end
  end

endmodule
