module ssm_column_banks
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         queue_valid,
  input  logic         queue_request,
  input  logic [1:0]   queue_tokens,
  input  logic [127:0] queue_data,
  output logic         queue_pop,

  output logic [1:0]        bank_ready,
  output logic [1:0][1:0]   bank_tokens,
  input  logic              release_bank,
  input  logic              release_index,

  input  logic                   read_bank,
  input  logic [1:0]             read_token,
  input  logic [1:0]             read_column,
  output logic [LANES-1:0][15:0] read_x,
  output logic [LANES-1:0][15:0] read_x_prev,
  output logic [15:0]            read_beta,
  output logic [15:0]            read_gamma,

  output logic busy
);

  localparam int SLOTS = MAX_TOKENS + 1;
  localparam int HALVES = GROUP_COLUMNS / 8;

  logic [1:0][SLOTS-1:0][HALVES-1:0][127:0] column_data;
  logic [1:0][127:0]                        weight_data;
  logic [1:0]                               bank_filling;
  logic                                     fill_bank;
  logic [3:0]                               fill_count;
  logic [3:0]                               fill_last;
  logic [2:0]                               fill_slot;
  logic                                     fill_half;
  logic                                     request_accept;
  logic                                     column_accept;

  // filling, in arrival order
  assign request_accept = queue_valid && queue_request && !bank_filling[fill_bank] && !bank_ready[fill_bank];
  assign column_accept = queue_valid && !queue_request && bank_filling[fill_bank];
  assign queue_pop = request_accept || column_accept;
  assign fill_last = 4'((32'(bank_tokens[fill_bank]) + 2) * HALVES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_filling <= '0;
      bank_ready <= '0;
      bank_tokens <= '0;
      fill_bank <= 1'b0;
      fill_count <= '0;
    end else begin
      if (request_accept) begin
        bank_filling[fill_bank] <= 1'b1;
        bank_tokens[fill_bank] <= queue_tokens;
        fill_count <= '0;
      end
      if (column_accept) begin
        fill_count <= fill_count + 4'd1;
        if (fill_count == fill_last) begin
          bank_filling[fill_bank] <= 1'b0;
          bank_ready[fill_bank] <= 1'b1;
          fill_bank <= !fill_bank;
        end
      end
      if (release_bank)
        bank_ready[release_index] <= 1'b0;
    end
  end

  if (HALVES == 2) begin : two_halves
    assign fill_slot = fill_count[3:1];
    assign fill_half = fill_count[0];
  end else begin : one_half
    assign fill_slot = fill_count[2:0];
    assign fill_half = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (request_accept)
      weight_data[fill_bank] <= queue_data;
    if (column_accept)
      column_data[fill_bank][fill_slot][fill_half] <= queue_data;
  end

  // operand read for the next issue
  // lane l reads group column q = 4l + c, which is entry q % 8 of half q / 8 of a slot
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_read
    localparam int HALF = (COLUMNS_PER_LANE * lane) / 8;
    localparam int FIRST = (COLUMNS_PER_LANE * lane) % 8;

    logic [127:0] slot_next;
    logic [127:0] slot_current;

    assign slot_next = column_data[read_bank][32'(read_token) + 1][HALF];
    assign slot_current = column_data[read_bank][read_token][HALF];
    assign read_x[lane] = slot_next[16 * (FIRST + 32'(read_column)) +: 16];
    assign read_x_prev[lane] = slot_current[16 * (FIRST + 32'(read_column)) +: 16];
  end

  assign read_beta = weight_data[read_bank][32 * read_token +: 16];
  assign read_gamma = weight_data[read_bank][32 * read_token + 16 +: 16];

  assign busy = bank_filling != 2'd0 || bank_ready != 2'd0;

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  release_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(release_bank && !bank_ready[release_index]));

endmodule
