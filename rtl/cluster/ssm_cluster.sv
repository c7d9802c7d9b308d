module ssm_cluster
  import ssm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  axi_clk,
  input  logic                                  scan_clk,
  input  logic                                  rst_n,
  input  logic                                  axi_rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [TILES*TILE_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [TILES*TILE_CHAINS+TOP_CHAINS-1:0] scan_out,

  input  logic [TILES-1:0]                      state_in_valid,
  output logic [TILES-1:0]                      state_in_ready,
  input  logic [TILES*STATE_BITS-1:0]           state_in_data,

  output logic [TILES-1:0]                      state_out_valid,
  input  logic [TILES-1:0]                      state_out_ready,
  output logic [TILES*STATE_BITS-1:0]           state_out_data,

  input  logic                                  op_valid,
  output logic                                  op_ready,
  input  logic [3:0]                            op_kind,
  input  logic [TILES-1:0]                      op_dest,
  input  logic [OPERAND_BITS-1:0]               op_data,

  output logic [TILES-1:0]                      out_valid,
  input  logic [TILES-1:0]                      out_ready,
  output logic [TILES*32-1:0]                   out_data,

  input  logic                                  axil_awvalid,
  output logic                                  axil_awready,
  input  logic [11:0]                           axil_awaddr,
  input  logic                                  axil_wvalid,
  output logic                                  axil_wready,
  input  logic [31:0]                           axil_wdata,
  input  logic [3:0]                            axil_wstrb,
  output logic                                  axil_bvalid,
  input  logic                                  axil_bready,
  output logic [1:0]                            axil_bresp,
  input  logic                                  axil_arvalid,
  output logic                                  axil_arready,
  input  logic [11:0]                           axil_araddr,
  output logic                                  axil_rvalid,
  input  logic                                  axil_rready,
  output logic [31:0]                           axil_rdata,
  output logic [1:0]                            axil_rresp
);

  logic                             core_clock;
  logic                             axi_clock;
  logic                             core_rst_n_early;
  logic                             core_rst_n;
  logic                             core_ready_enable;
  logic                             axi_rst_n_early;
  logic                             axi_rst_n_sync;
  logic                             axi_ready_enable;
  logic [TILES-1:0]                 tile_rst_n;
  logic                             tile_clock_gate_enable;

  logic [TILES-1:0]                 tile_state_in_grant;
  logic [TILES-1:0]                 tile_state_in_valid;
  logic [TILES-1:0][STATE_BITS-1:0] tile_state_in_data;
  logic [TILES-1:0]                 tile_state_out_valid;
  logic [TILES-1:0]                 tile_state_out_ready;
  logic [TILES-1:0][STATE_BITS-1:0] tile_state_out_data;
  logic [TILES-1:0]                 tile_op_pair_room;
  logic [TILES-1:0]                 tile_op_queue_room;
  logic [TILES-1:0]                 tile_op_valid;
  logic [3:0]                       tile_op_kind;
  logic [OPERAND_BITS-1:0]          tile_op_data;
  logic [TILES-1:0]                 tile_out_valid;
  logic [TILES-1:0]                 tile_out_ready;
  logic [TILES-1:0][31:0]           tile_out_data;
  logic [TILES-1:0]                 tile_busy;
  logic [TILES-1:0]                 tile_kind_error;
  logic [TILES-1:0]                 tile_format_error;

  logic                             count_enable;
  logic                             clock_gate_enable;
  logic                             count_clear_request;
  logic [15:0]                      error_clear_request;
  logic                             axi_phase;
  logic [15:0]                      error_flags;
  logic [TILES-1:0]                 busy;
  logic [31:0]                      beat_count;
  logic [31:0]                      cycle_count;

  // clock roots
  ssm_clock_mux u_core_clock_mux (
    .clk_0   (clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  ssm_clock_mux u_axi_clock_mux (
    .clk_0   (axi_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clock)
  );

  // resets
  ssm_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_n_early),
    .rst_n_sync  (core_rst_n)
  );

  ssm_reset_sync u_axi_reset_sync (
    .clk         (axi_clock),
    .rst_n       (axi_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (axi_rst_n_early),
    .rst_n_sync  (axi_rst_n_sync)
  );

  // readies fall with the synchronizer output and rise after the logic leaves reset
  assign core_ready_enable = core_rst_n_early & core_rst_n;
  assign axi_ready_enable = axi_rst_n_early & axi_rst_n_sync;

  // one reset register per tile, so each far tile gets its own driver
  always_ff @(posedge core_clock) begin
    tile_rst_n <= {TILES{core_rst_n}};
  end

  // the tiles see the gate enable from a core clock register
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      tile_clock_gate_enable <= 1'b1;
    end else begin
      tile_clock_gate_enable <= clock_gate_enable;
    end
  end

  // state in
  ssm_state_in_stage u_state_in (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .ready_enable   (core_ready_enable),
    .state_in_valid (state_in_valid),
    .state_in_ready (state_in_ready),
    .state_in_data  (state_in_data),
    .tile_grant     (tile_state_in_grant),
    .tile_valid     (tile_state_in_valid),
    .tile_data      (tile_state_in_data)
  );

  // state out
  ssm_state_out_stage u_state_out (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .ready_enable    (core_ready_enable),
    .tile_valid      (tile_state_out_valid),
    .tile_ready      (tile_state_out_ready),
    .tile_data       (tile_state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_ready (state_out_ready),
    .state_out_data  (state_out_data)
  );

  // operands
  ssm_operand_distributor u_distributor (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .ready_enable (core_ready_enable),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_dest      (op_dest),
    .op_data      (op_data),
    .tile_pair_room (tile_op_pair_room),
    .tile_queue_room (tile_op_queue_room),
    .tile_valid   (tile_op_valid),
    .tile_kind    (tile_op_kind),
    .tile_data    (tile_op_data)
  );

  // token outputs
  ssm_output_pipeline u_output (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .ready_enable (core_ready_enable),
    .tile_valid   (tile_out_valid),
    .tile_ready   (tile_out_ready),
    .tile_data    (tile_out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  // registers
  ssm_status_registers u_status (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .count_enable        (count_enable),
    .count_clear_request (count_clear_request),
    .error_clear_request (error_clear_request),
    .axi_phase           (axi_phase),
    .tile_busy           (tile_busy),
    .tile_kind_error     (tile_kind_error),
    .tile_format_error   (tile_format_error),
    .state_out_valid     (state_out_valid),
    .state_out_ready     (state_out_ready),
    .error_flags         (error_flags),
    .busy                (busy),
    .beat_count          (beat_count),
    .cycle_count         (cycle_count)
  );

  ssm_axi_registers u_axi (
    .clk                 (axi_clock),
    .rst_n               (axi_rst_n_sync),
    .ready_enable        (axi_ready_enable),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .core_active         (core_ready_enable),
    .error_flags         (error_flags),
    .busy                (busy),
    .beat_count          (beat_count),
    .cycle_count         (cycle_count),
    .count_enable        (count_enable),
    .clock_gate_enable   (clock_gate_enable),
    .count_clear_request (count_clear_request),
    .error_clear_request (error_clear_request),
    .axi_phase           (axi_phase)
  );

  // the top's own chains are stitched after placement
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // tiles, whose sts_beat_done stays open because the beat count is taken at the cluster ports
  ssm_tile u_tile0 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[0]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[0]),
    .state_in_valid        (tile_state_in_valid[0]),
    .state_in_data         (tile_state_in_data[0]),
    .state_out_valid       (tile_state_out_valid[0]),
    .state_out_ready       (tile_state_out_ready[0]),
    .state_out_data        (tile_state_out_data[0]),
    .op_valid              (tile_op_valid[0]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[0]),
    .op_queue_room         (tile_op_queue_room[0]),
    .out_valid             (tile_out_valid[0]),
    .out_ready             (tile_out_ready[0]),
    .out_data              (tile_out_data[0]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[0]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[0]),
    .sts_format_error      (tile_format_error[0])
  );

  ssm_tile u_tile1 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[1]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[1]),
    .state_in_valid        (tile_state_in_valid[1]),
    .state_in_data         (tile_state_in_data[1]),
    .state_out_valid       (tile_state_out_valid[1]),
    .state_out_ready       (tile_state_out_ready[1]),
    .state_out_data        (tile_state_out_data[1]),
    .op_valid              (tile_op_valid[1]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[1]),
    .op_queue_room         (tile_op_queue_room[1]),
    .out_valid             (tile_out_valid[1]),
    .out_ready             (tile_out_ready[1]),
    .out_data              (tile_out_data[1]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[1]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[1]),
    .sts_format_error      (tile_format_error[1])
  );

  ssm_tile u_tile2 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[2]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[2]),
    .state_in_valid        (tile_state_in_valid[2]),
    .state_in_data         (tile_state_in_data[2]),
    .state_out_valid       (tile_state_out_valid[2]),
    .state_out_ready       (tile_state_out_ready[2]),
    .state_out_data        (tile_state_out_data[2]),
    .op_valid              (tile_op_valid[2]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[2]),
    .op_queue_room         (tile_op_queue_room[2]),
    .out_valid             (tile_out_valid[2]),
    .out_ready             (tile_out_ready[2]),
    .out_data              (tile_out_data[2]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[2]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[2]),
    .sts_format_error      (tile_format_error[2])
  );

  ssm_tile u_tile3 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[3]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[3]),
    .state_in_valid        (tile_state_in_valid[3]),
    .state_in_data         (tile_state_in_data[3]),
    .state_out_valid       (tile_state_out_valid[3]),
    .state_out_ready       (tile_state_out_ready[3]),
    .state_out_data        (tile_state_out_data[3]),
    .op_valid              (tile_op_valid[3]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[3]),
    .op_queue_room         (tile_op_queue_room[3]),
    .out_valid             (tile_out_valid[3]),
    .out_ready             (tile_out_ready[3]),
    .out_data              (tile_out_data[3]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[3]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[3]),
    .sts_format_error      (tile_format_error[3])
  );

  ssm_tile u_tile4 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[4]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[4]),
    .state_in_valid        (tile_state_in_valid[4]),
    .state_in_data         (tile_state_in_data[4]),
    .state_out_valid       (tile_state_out_valid[4]),
    .state_out_ready       (tile_state_out_ready[4]),
    .state_out_data        (tile_state_out_data[4]),
    .op_valid              (tile_op_valid[4]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[4]),
    .op_queue_room         (tile_op_queue_room[4]),
    .out_valid             (tile_out_valid[4]),
    .out_ready             (tile_out_ready[4]),
    .out_data              (tile_out_data[4]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[4]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[4]),
    .sts_format_error      (tile_format_error[4])
  );

  ssm_tile u_tile5 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[5]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[5]),
    .state_in_valid        (tile_state_in_valid[5]),
    .state_in_data         (tile_state_in_data[5]),
    .state_out_valid       (tile_state_out_valid[5]),
    .state_out_ready       (tile_state_out_ready[5]),
    .state_out_data        (tile_state_out_data[5]),
    .op_valid              (tile_op_valid[5]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[5]),
    .op_queue_room         (tile_op_queue_room[5]),
    .out_valid             (tile_out_valid[5]),
    .out_ready             (tile_out_ready[5]),
    .out_data              (tile_out_data[5]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[5]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[5]),
    .sts_format_error      (tile_format_error[5])
  );

  ssm_tile u_tile6 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[6]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[6]),
    .state_in_valid        (tile_state_in_valid[6]),
    .state_in_data         (tile_state_in_data[6]),
    .state_out_valid       (tile_state_out_valid[6]),
    .state_out_ready       (tile_state_out_ready[6]),
    .state_out_data        (tile_state_out_data[6]),
    .op_valid              (tile_op_valid[6]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[6]),
    .op_queue_room         (tile_op_queue_room[6]),
    .out_valid             (tile_out_valid[6]),
    .out_ready             (tile_out_ready[6]),
    .out_data              (tile_out_data[6]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[6]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[6]),
    .sts_format_error      (tile_format_error[6])
  );

  ssm_tile u_tile7 (
    .clk                   (core_clock),
    .rst_n                 (tile_rst_n[7]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out              (scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
    .state_in_grant        (tile_state_in_grant[7]),
    .state_in_valid        (tile_state_in_valid[7]),
    .state_in_data         (tile_state_in_data[7]),
    .state_out_valid       (tile_state_out_valid[7]),
    .state_out_ready       (tile_state_out_ready[7]),
    .state_out_data        (tile_state_out_data[7]),
    .op_valid              (tile_op_valid[7]),
    .op_kind               (tile_op_kind),
    .op_data               (tile_op_data),
    .op_pair_room          (tile_op_pair_room[7]),
    .op_queue_room         (tile_op_queue_room[7]),
    .out_valid             (tile_out_valid[7]),
    .out_ready             (tile_out_ready[7]),
    .out_data              (tile_out_data[7]),
    .cfg_clock_gate_enable (tile_clock_gate_enable),
    .sts_busy              (tile_busy[7]),
    .sts_beat_done         (),
    .sts_kind_error        (tile_kind_error[7]),
    .sts_format_error      (tile_format_error[7])
  );

endmodule
