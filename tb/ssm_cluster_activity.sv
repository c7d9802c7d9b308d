`timescale 1ns/1ps

module ssm_cluster_activity;

  string file_name;

  // the top's own logic in full, and the tiles at their ports only
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file_name)) begin
      file_name = "activity.vcd";
    end
    $dumpfile(file_name);
    $dumpvars(1, ssm_cluster_tb.dut);
    $dumpvars(0, ssm_cluster_tb.dut.u_core_clock_mux);
    $dumpvars(0, ssm_cluster_tb.dut.u_axi_clock_mux);
    $dumpvars(0, ssm_cluster_tb.dut.u_core_reset_sync);
    $dumpvars(0, ssm_cluster_tb.dut.u_axi_reset_sync);
    $dumpvars(0, ssm_cluster_tb.dut.u_state_in);
    $dumpvars(0, ssm_cluster_tb.dut.u_state_out);
    $dumpvars(0, ssm_cluster_tb.dut.u_distributor);
    $dumpvars(0, ssm_cluster_tb.dut.u_output);
    $dumpvars(0, ssm_cluster_tb.dut.u_status);
    $dumpvars(0, ssm_cluster_tb.dut.u_axi);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile0);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile1);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile2);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile3);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile4);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile5);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile6);
    $dumpvars(1, ssm_cluster_tb.dut.u_tile7);
  end

endmodule
