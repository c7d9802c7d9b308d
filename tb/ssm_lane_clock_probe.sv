// gated clock edges of one lane, for the bench's lane clock check
module ssm_lane_clock_probe (
  input logic GCLK
);

  import ssm_bench_pkg::*;

  int tile = -1;
  int lane = -1;

  initial begin
    tile = index_after($sformatf("%m"), "u_tile");
    lane = index_after($sformatf("%m"), "lane_slice[");
    if (tile >= 0 && tile < TILE_COUNT && lane >= 0 && lane < LANE_SLOTS) begin
      lane_probe_found[tile * LANE_SLOTS + lane] = 1'b1;
    end
  end

  always @(posedge GCLK) begin
    if (tile >= 0 && tile < TILE_COUNT && lane >= 0 && lane < LANE_SLOTS) begin
      lane_clock_rises[tile * LANE_SLOTS + lane]++;
    end
  end

endmodule

// The lane clock gates are the only cells of the tile whose names survive flattening, so the
// probe is bound to the gate cell rather than reached by a path into the tile. Sign-off's
// bench may not reach inside the design, so its runs leave this file out and the check is
// then idle.
bind ICGx1_ASAP7_75t_R ssm_lane_clock_probe u_lane_clock_probe (.GCLK(GCLK));
