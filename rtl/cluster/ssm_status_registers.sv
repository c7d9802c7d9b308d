module ssm_status_registers
  import ssm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               count_enable,
  input  logic               count_clear_request,
  input  logic [15:0]        error_clear_request,
  input  logic               axi_phase,

  input  logic [TILES-1:0]   tile_busy,
  input  logic [TILES-1:0]   tile_kind_error,
  input  logic [TILES-1:0]   tile_format_error,
  input  logic [TILES-1:0]   state_out_valid,
  input  logic [TILES-1:0]   state_out_ready,

  output logic [15:0]        error_flags,
  output logic [TILES-1:0]   busy,
  output logic [31:0]        beat_count,
  output logic [31:0]        cycle_count
);

  logic             phase_seen;
  logic             first_edge;
  logic             count_clear;
  logic [15:0]      error_clear;
  logic [TILES-1:0] kind_error;
  logic [TILES-1:0] format_error;
  logic [TILES-1:0] beat_taken;
  logic [3:0]       beat_increment;

  // Clear requests from the AXI side stay up for a whole axi_clk cycle, which holds two clk
  // edges. They act only at the first edge after the axi_clk edge, found from the AXI phase
  // toggle. No reset on phase_seen, so the first cycle after a core reset already has the phase.
  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign first_edge = axi_phase ^ phase_seen;
  assign count_clear = count_clear_request & first_edge;
  assign error_clear = error_clear_request & {16{first_edge}};

  // tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_error <= '0;
      format_error <= '0;
      busy <= '0;
    end else begin
      kind_error <= tile_kind_error;
      format_error <= tile_format_error;
      busy <= tile_busy;
    end
  end

  // a flag set in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {format_error, kind_error};
    end
  end

  // beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= '0;
    end else begin
      beat_taken <= state_out_valid & state_out_ready & {TILES{count_enable}};
    end
  end

  always_comb begin
    beat_increment = '0;
    for (int k = 0; k < TILES; k++) begin
      beat_increment = beat_increment + 4'(beat_taken[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (count_clear) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 32'(beat_increment);
    end
  end

  // cycle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (count_clear) begin
      cycle_count <= '0;
    end else if (count_enable) begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

endmodule
