module ssm_operand_distributor
  import ssm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ready_enable,

  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [3:0]              op_kind,
  input  logic [TILES-1:0]        op_dest,
  input  logic [OPERAND_BITS-1:0] op_data,

  input  logic [TILES-1:0]        tile_pair_room,
  input  logic [TILES-1:0]        tile_queue_room,
  output logic [TILES-1:0]        tile_valid,
  output logic [3:0]              tile_kind,
  output logic [OPERAND_BITS-1:0] tile_data
);

  logic [1:0][3:0]              entry_kind;
  logic [1:0][TILES-1:0]        entry_dest;
  logic [1:0][OPERAND_BITS-1:0] entry_data;
  logic [1:0]                   count;
  logic                         write_pointer;
  logic                         read_pointer;
  logic [TILES-1:0]             pending;
  logic                         accept;
  logic                         head_free;
  logic                         occupied;
  logic [1:0]                   count_held;
  logic [1:0]                   count_retired;
  logic                         full_held;
  logic                         full_retired;
  logic [TILES-1:0]             pending_next;
  logic [TILES-1:0]             pair_room;
  logic [TILES-1:0]             queue_room;
  logic                         head_pair;
  logic [TILES-1:0]             room;

  // a beat with an empty mask is accepted and dropped
  assign accept = op_valid & op_ready & (|op_dest);

  // The rooms come over the longest wires of the cluster and land on registers here, so no
  // logic follows the wire in the cycle it is crossed. The tiles count the extra cycle into
  // their promises. The registers have no reset, because the pending mask clears with them and
  // the tiles hold their rooms at 0 from the cycle after.
  always_ff @(posedge clk) begin
    pair_room <= tile_pair_room;
    queue_room <= tile_queue_room;
  end

  // a pair beat needs a tile's pair room, any other kind its queue room
  assign head_pair = entry_kind[read_pointer][1:0] == OP_PAIR;
  assign room = head_pair ? pair_room : queue_room;

  // the head retires once every tile still pending has room
  assign head_free = ~|(pending & ~room);
  assign occupied = count != 2'd0;
  assign count_held = count + {1'b0, accept};
  assign count_retired = count + {1'b0, accept} - {1'b0, occupied};
  assign full_held = ready_enable & (count_held != 2'd2);
  assign full_retired = ready_enable & (count_retired != 2'd2);

  always_ff @(posedge clk) begin
    op_ready <= head_free ? full_retired : full_held;
  end

  // next head from the other entry, or straight from the port
  always_comb begin
    if (count == 2'd2)
      pending_next = entry_dest[~read_pointer];
    else if (accept)
      pending_next = op_dest;
    else
      pending_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pending <= '0;
      tile_valid <= '0;
    end else begin
      count <= head_free ? count_retired : count_held;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      read_pointer <= head_free ? read_pointer ^ occupied : read_pointer;
      pending <= head_free ? pending_next : pending & ~room;

      tile_valid <= pending & room;
    end
  end

  // a free entry takes the port's beat every cycle, and accept decides whether it stays
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (count != 2'd2 && write_pointer == e[0]) begin
        entry_kind[e] <= op_kind;
        entry_dest[e] <= op_dest;
        entry_data[e] <= op_data;
      end
    end
  end

  // the shared bus carries the head of the previous cycle to the tiles presented with it
  always_ff @(posedge clk) begin
    tile_kind <= entry_kind[read_pointer];
    tile_data <= entry_data[read_pointer];
  end

endmodule
