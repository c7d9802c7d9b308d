`timescale 1ns/1ps

module scan_flush_cluster_tb;

  localparam int CHAINS = 136;
  localparam int CYCLES = 1000;
  localparam int MARKER = 24;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // test mode takes both clock roots to scan_clk and the resets straight from their ports
  ssm_cluster dut (
    .clk             (1'b0),
    .axi_clk         (1'b0),
    .scan_clk        (scan_clk),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .state_in_valid  ('0),
    .state_in_ready  (),
    .state_in_data   ('0),
    .state_out_valid (),
    .state_out_ready ('1),
    .state_out_data  (),
    .op_valid        (1'b0),
    .op_ready        (),
    .op_kind         ('0),
    .op_dest         ('0),
    .op_data         ('0),
    .out_valid       (),
    .out_ready       ('1),
    .out_data        (),
    .axil_awvalid    (1'b0),
    .axil_awready    (),
    .axil_awaddr     ('0),
    .axil_wvalid     (1'b0),
    .axil_wready     (),
    .axil_wdata      ('0),
    .axil_wstrb      ('0),
    .axil_bvalid     (),
    .axil_bready     (1'b1),
    .axil_bresp      (),
    .axil_arvalid    (1'b0),
    .axil_arready    (),
    .axil_araddr     ('0),
    .axil_rvalid     (),
    .axil_rready     (1'b1),
    .axil_rdata      (),
    .axil_rresp      ()
  );

  // a marker that names the chain, then 0011 repeated
  function automatic logic pattern(int chain, int cycle);
    logic [MARKER-1:0] marker;
    marker = {8'b11101000, 8'(chain), ~8'(chain)};
    if (cycle < MARKER)
      return marker[MARKER-1-cycle];
    return ((cycle - MARKER) % 4) >= 2;
  endfunction

  always #5 scan_clk = !scan_clk;

  // inputs change on the falling edge, and scan_out is read just before the rising edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #2.5;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
