// operand rooms of one tile through its reset, for the bench's room check
module ssm_tile_room_probe (
  input logic clk,
  input logic rst_n,
  input logic op_pair_room,
  input logic op_queue_room
);

  import ssm_bench_pkg::*;

  int tile = -1;
  logic reset_sampled = 1'b0;

  initial begin
    tile = index_after($sformatf("%m"), "u_tile");
    if (tile >= 0 && tile < TILE_COUNT) begin
      room_probe_found[tile] = 1'b1;
    end
  end

  // The rooms are registers cleared at an edge that samples rst_n low, so at the next edge,
  // before it updates them, both must still read 0.
  always @(posedge clk) begin
    if (tile >= 0 && tile < TILE_COUNT && reset_sampled) begin
      room_reset_edges[tile]++;
      if (op_pair_room !== 1'b0 || op_queue_room !== 1'b0) begin
        room_reset_misses[tile]++;
        room_last_miss[tile] = {op_pair_room, op_queue_room};
      end
    end
    reset_sampled <= rst_n === 1'b0;
  end

endmodule

// Sign-off's bench may not reach inside the design, so its runs leave this file out and the
// check is then idle.
bind ssm_tile ssm_tile_room_probe u_room_probe (
  .clk(clk),
  .rst_n(rst_n),
  .op_pair_room(op_pair_room),
  .op_queue_room(op_queue_room)
);
