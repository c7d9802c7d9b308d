module ssm_pair_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [127:0] write_data,
  output logic [4:0]   write_pointer,
  output logic [3:0]   free,

  input  logic         release_entry,
  input  logic [2:0]   read_entry,
  output logic [127:0] read_data,

  output logic         busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][127:0] entry_data;
  logic [4:0]              read_pointer;
  logic [4:0]              used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 5'd1;
      if (release_entry)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write)
      entry_data[write_pointer[2:0]] <= write_data;
  end

  assign used = write_pointer - read_pointer;
  assign free = 4'(DEPTH) - used[3:0];
  assign read_data = entry_data[read_entry];
  assign busy = used != 5'd0;

  // checks start once a reset has been seen, since the flops start from any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  pair_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(write && used == 5'(DEPTH)));

  pair_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(release_entry && used == 5'd0));

endmodule
