`timescale 1ns/1ps

module reset_xcheck_cluster_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROLS = 34;

  logic       clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  wire  [7:0] state_in_ready;
  wire  [7:0] state_out_valid;
  wire  [7:0] out_valid;
  wire        op_ready;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire  [1:0] axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire  [1:0] axil_rresp;
  wire  [CONTROLS-1:0] control;
  int unknown_cycles [CONTROLS];
  int start_unknown = 0;
  int faults = 0;

  assign control = {axil_rresp, axil_rvalid, axil_arready, axil_bresp, axil_bvalid, axil_wready, axil_awready,
                    op_ready, out_valid, state_out_valid, state_in_ready};

  function automatic string control_name(int index);
    string names [7] = '{"op_ready", "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[0]", "axil_bresp[1]", "axil_arready"};
    if (index < 8)
      return $sformatf("state_in_ready[%0d]", index);
    if (index < 16)
      return $sformatf("state_out_valid[%0d]", index - 8);
    if (index < 24)
      return $sformatf("out_valid[%0d]", index - 16);
    if (index < 31)
      return names[index - 24];
    if (index == 31)
      return "axil_rvalid";
    return $sformatf("axil_rresp[%0d]", index - 32);
  endfunction

  // data, address and scan inputs stay unknown, as the senders' registers may be
  ssm_cluster dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .scan_clk        (1'b0),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (),
    .state_in_valid  ('0),
    .state_in_ready  (state_in_ready),
    .state_in_data   ('x),
    .state_out_valid (state_out_valid),
    .state_out_ready ('1),
    .state_out_data  (),
    .op_valid        (1'b0),
    .op_ready        (op_ready),
    .op_kind         ('x),
    .op_dest         ('x),
    .op_data         ('x),
    .out_valid       (out_valid),
    .out_ready       ('1),
    .out_data        (),
    .axil_awvalid    (1'b0),
    .axil_awready    (axil_awready),
    .axil_awaddr     ('x),
    .axil_wvalid     (1'b0),
    .axil_wready     (axil_wready),
    .axil_wdata      ('x),
    .axil_wstrb      ('x),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b1),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (1'b0),
    .axil_arready    (axil_arready),
    .axil_araddr     ('x),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b1),
    .axil_rdata      (),
    .axil_rresp      (axil_rresp)
  );

  // axi_clk rises with every other clk edge
  always begin
    #0.4165;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #0.4165;
    clk = 1'b0;
  end

  // both resets from the start, each at its minimum length and released half a cycle after its last edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
  end

  initial begin
    // every flop starts unknown, which the outputs show before the first edge
    #0.2;
    for (int index = 0; index < CONTROLS; index++)
      start_unknown += $isunknown(control[index]);
    $display("start: %0d of %0d control outputs unknown before the first edge", start_unknown, CONTROLS);

    wait (rst_n && axi_rst_n);
    @(negedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0)
            $display("unknown %s = %b in cycle %0d after reset", control_name(index), control[index], cycle);
          unknown_cycles[index]++;
        end
      end
      @(negedge clk);
    end

    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %-18s %b  unknown in %0d of %0d cycles", control_name(index), control[index], unknown_cycles[index], CHECK_CYCLES);
      if (unknown_cycles[index] > 0)
        faults++;
    end
    if (faults > 0)
      $error("%0d control outputs unknown after reset", faults);
    else
      $display("reset check: %0d control outputs known in %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
