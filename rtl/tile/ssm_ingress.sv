module ssm_ingress
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  input  logic [3:0]   op_kind,
  input  logic [127:0] op_data,
  output logic         op_pair_room,
  output logic         op_queue_room,

  input  logic [3:0]   pair_free,
  input  logic         pair_release,
  output logic         pair_write,
  output logic [127:0] pair_data,

  output logic         queue_valid,
  output logic         queue_request,
  output logic [1:0]   queue_tokens,
  output logic [127:0] queue_data,
  input  logic         queue_pop,

  output logic         busy,
  output logic         kind_error,
  output logic         format_error
);

  // The queue's fifth entry is the credit for the registered room: with four, a tile that gets a
  // request or column beat in every cycle lowers its queue room once a burst's first beat lands.
  localparam int QUEUE_DEPTH = 5;

  // operand input register
  logic         input_valid;
  logic [3:0]   input_kind;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    input_kind <= op_kind;
    input_data <= op_data;
  end

  logic input_pair;
  logic input_queue;
  logic input_request;
  logic input_malformed;

  assign input_pair = input_valid && input_kind[1:0] == OP_PAIR;
  assign input_request = input_valid && input_kind[1:0] == OP_REQUEST;
  assign input_queue = input_valid && (input_kind[1:0] == OP_COLUMN || input_kind[1:0] == OP_REQUEST);
  assign input_malformed = input_valid && input_kind[1:0] == OP_MALFORMED;

  assign pair_write = input_pair;
  assign pair_data = input_data;

  // operand input queue
  logic [QUEUE_DEPTH-1:0][127:0] queue_entry_data;
  logic [QUEUE_DEPTH-1:0]        queue_entry_request;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_entry_tokens;
  logic [2:0]                    queue_write_pointer;
  logic [2:0]                    queue_read_pointer;
  logic [2:0]                    queue_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_used <= '0;
    end else begin
      if (input_queue)
        queue_write_pointer <= queue_write_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write_pointer + 3'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read_pointer + 3'd1;
      queue_used <= queue_used + 3'(input_queue) - 3'(queue_pop);
    end
  end

  // Each entry has its own write enable and the read index is held to the last entry, so that
  // the pointer values 5 to 7, which no reset reaches, write no entry and read a defined one.
  logic [QUEUE_DEPTH-1:0] queue_write_entry;
  logic [2:0]             queue_read_index;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      queue_write_entry[entry] = input_queue && queue_write_pointer == 3'(entry);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_write_entry[entry]) begin
        queue_entry_data[entry] <= input_data;
        queue_entry_request[entry] <= input_kind[1:0] == OP_REQUEST;
        queue_entry_tokens[entry] <= input_kind[3:2];
      end
    end
  end

  assign queue_read_index = queue_read_pointer < 3'(QUEUE_DEPTH) ? queue_read_pointer : 3'(QUEUE_DEPTH - 1);
  assign queue_request = queue_entry_request[queue_read_index];
  assign queue_tokens = queue_entry_tokens[queue_read_index];
  assign queue_data = queue_entry_data[queue_read_index];

  assign queue_valid = queue_used != 3'd0;

  // operand rooms
  // The distributor registers each room before it uses it, so a room of 1 promises a beat of
  // its kind that is presented two cycles later. The beats that the promises of this and the
  // last two cycles may bring, the beat in the input register and the beat of the new promise
  // must all fit. An entry that is freed in this cycle already counts as free, which keeps the
  // round trip from a release to its refill as short as with an unregistered room.
  logic [1:0] pair_room_previous;
  logic [1:0] queue_room_previous;
  logic [2:0] pair_in_flight;
  logic [2:0] queue_in_flight;
  logic [4:0] pair_claimed;
  logic [4:0] pair_available;
  logic [3:0] queue_claimed;
  logic [3:0] queue_available;

  assign pair_in_flight = 3'(op_pair_room) + 3'(pair_room_previous[0]) + 3'(pair_room_previous[1]) + 3'd1;
  assign queue_in_flight = 3'(op_queue_room) + 3'(queue_room_previous[0]) + 3'(queue_room_previous[1]) + 3'd1;
  assign pair_claimed = 5'(pair_in_flight) + 5'(input_pair);
  assign pair_available = 5'(pair_free) + 5'(pair_release);
  assign queue_claimed = 4'(queue_in_flight) + 4'(input_queue) + 4'(queue_used);
  assign queue_available = 4'(QUEUE_DEPTH) + 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pair_room <= 1'b0;
      op_queue_room <= 1'b0;
      pair_room_previous <= '0;
      queue_room_previous <= '0;
    end else begin
      op_pair_room <= (pair_claimed <= pair_available);
      op_queue_room <= (queue_claimed <= queue_available);
      pair_room_previous <= {pair_room_previous[0], op_pair_room};
      queue_room_previous <= {queue_room_previous[0], op_queue_room};
    end
  end

  // pair beat count check
  logic [1:0] request_tokens;
  logic [1:0] group_tokens;
  logic [6:0] pair_index;
  logic [1:0] expected_tokens;

  assign expected_tokens = pair_index == 7'd0 ? request_tokens : group_tokens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_tokens <= '0;
      group_tokens <= '0;
      pair_index <= '0;
    end else begin
      if (input_request)
        request_tokens <= input_kind[3:2];
      if (input_pair) begin
        group_tokens <= expected_tokens;
        if (pair_index == {expected_tokens, 5'd31})
          pair_index <= '0;
        else
          pair_index <= pair_index + 7'd1;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      kind_error <= input_pair && input_kind[3:2] != expected_tokens;
      format_error <= input_malformed;
    end
  end

  assign busy = input_valid || queue_used != 3'd0;

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(input_queue && queue_used == 3'(QUEUE_DEPTH)));

  queue_pointers: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_write_pointer < 3'(QUEUE_DEPTH) && queue_read_pointer < 3'(QUEUE_DEPTH)
    && queue_used <= 3'(QUEUE_DEPTH));

endmodule
