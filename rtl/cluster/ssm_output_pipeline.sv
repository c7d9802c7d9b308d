module ssm_output_pipeline
  import ssm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ready_enable,

  input  logic [TILES-1:0]             tile_valid,
  output logic [TILES-1:0]             tile_ready,
  input  logic [TILES-1:0][31:0]       tile_data,

  output logic [TILES-1:0]             out_valid,
  input  logic [TILES-1:0]             out_ready,
  output logic [TILES*32-1:0]          out_data
);

  logic [TILES-1:0]             skid_valid;
  logic [TILES-1:0][31:0]       skid_data;
  logic [TILES-1:0]             incoming;
  logic [TILES-1:0]             advance;
  logic [TILES-1:0]             skid_valid_next;

  assign incoming = tile_valid & tile_ready;
  assign advance = ~out_valid | out_ready;
  assign skid_valid_next = ~advance & (skid_valid | incoming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (advance[k]) begin
          out_valid[k] <= skid_valid[k] | incoming[k];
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
        out_data[k*32 +: 32] <= skid_valid[k] ? skid_data[k] : tile_data[k];
      end
    end
  end

endmodule
