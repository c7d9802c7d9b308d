module ssm_egress
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reserve,
  output logic [3:0]   free,

  input  logic                   hold,
  input  logic                   push,
  input  logic [LANES-1:0][31:0] result,

  output logic         state_out_valid,
  input  logic         state_out_ready,
  output logic [127:0] state_out_data,

  output logic         beat_done,
  output logic         busy
);

  // one credit a beat from arrival to departure, on top of the grants still in flight
  // Two lanes take a beat every other cycle, so half the round trip of about ten cycles
  // in credits keeps the rate.
  localparam int DEPTH = LANES == 2 ? 5 : 9;
  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = LANES == 2 ? 2 : 3;

  // two lanes: the first half waits for the second
  logic [127:0] push_data;

  if (LANES == 2) begin : two_halves
    logic [LANES-1:0][31:0] first_half;

    always_ff @(posedge clk) begin
      if (hold)
        first_half <= result;
    end

    assign push_data = {result, first_half};
  end else begin : one_beat
    assign push_data = result;
  end

  logic                          departure;
  logic                          head_load;
  logic                          queue_pop;
  logic                          queue_push;
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [POINTER_BITS-1:0]       queue_write_pointer;
  logic [POINTER_BITS-1:0]       queue_read_pointer;
  logic [3:0]                    queue_used;

  assign departure = state_out_valid && state_out_ready;
  assign head_load = !state_out_valid || state_out_ready;
  assign queue_pop = head_load && queue_used != 4'd0;
  assign queue_push = push && !(head_load && queue_used == 4'd0);

  // head register drives the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      state_out_valid <= 1'b0;
    else if (head_load)
      state_out_valid <= queue_used != 4'd0 || push;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      state_out_data <= queue_used != 4'd0 ? queue_data[queue_read_pointer] : push_data;
  end

  // beats behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_used <= '0;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 1'b1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 1'b1;
      queue_used <= queue_used + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_data[queue_write_pointer] <= push_data;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      free <= 4'(DEPTH);
    else
      free <= free - 4'(reserve) + 4'(departure);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_done <= 1'b0;
    else
      beat_done <= departure;
  end

  assign busy = free != 4'(DEPTH);

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  egress_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(queue_push && queue_used == 4'(QUEUE_DEPTH) && !queue_pop));

  credit_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(reserve && free == 4'd0));

endmodule
