module ssm_collection
  import ssm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       y_valid,
  input  logic [LANES-1:0][1:0]  y_token,
  input  logic [LANES-1:0][1:0]  y_column,
  input  logic [LANES-1:0][31:0] y_value,

  input  logic                   issue,
  input  logic [1:0]             issue_tokens,
  output logic                   clear,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [31:0]            out_data,

  output logic                   busy
);

  localparam int ENTRIES = MAX_TOKENS * GROUP_COLUMNS;
  localparam int COLUMN_BITS = GROUP_COLUMNS > 8 ? 4 : 3;

  logic [ENTRIES-1:0][31:0] entry_data;
  logic [ENTRIES-1:0]       written;
  logic [ENTRIES-1:0]       write_select;
  logic [ENTRIES-1:0]       drain_select;
  logic                     load;
  logic [1:0]               drain_token;
  logic [COLUMN_BITS-1:0]   drain_column;
  logic [1:0]               last_token;
  logic [4:0]               pending;
  logic                     drain;

  // lanes write LANES entries of one (token, column) row at a time
  always_comb begin
    write_select = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (y_valid[lane])
        write_select[GROUP_COLUMNS * y_token[lane] + COLUMNS_PER_LANE * lane + 32'(y_column[lane])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (y_valid[lane])
        entry_data[GROUP_COLUMNS * y_token[lane] + COLUMNS_PER_LANE * lane + 32'(y_column[lane])] <= y_value[lane];
    end
  end

  // drain in (token, column) order
  // The output register loads whenever it is free, written or not, to keep the flag
  // lookup off the enables of the data bits.
  assign load = !out_valid || out_ready;
  assign drain = load && written[{drain_token, drain_column}];

  always_comb begin
    drain_select = '0;
    drain_select[{drain_token, drain_column}] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      drain_token <= '0;
      drain_column <= '0;
      out_valid <= 1'b0;
    end else begin
      written <= (written & ~drain_select) | write_select;
      if (load)
        out_valid <= written[{drain_token, drain_column}];
      if (drain) begin
        drain_column <= drain_column + 1'b1;
        if (drain_column == COLUMN_BITS'(GROUP_COLUMNS - 1))
          drain_token <= drain_token == last_token ? 2'd0 : drain_token + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= entry_data[{drain_token, drain_column}];
  end

  // values promised by pair 31 issues but not yet written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      last_token <= '0;
      clear <= 1'b1;
    end else begin
      pending <= pending + 5'(issue) - 5'(y_valid[0]);
      if (issue)
        last_token <= issue_tokens;
      clear <= pending == 5'd0 && written == '0 && !out_valid;
    end
  end

  assign busy = !clear || pending != 5'd0 || written != '0 || out_valid;

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  collection_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (write_select & written) == '0);

endmodule
