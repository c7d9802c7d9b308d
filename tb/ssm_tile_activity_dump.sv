`timescale 1ns/1ps

// Dumps the value changes of tile 0 between +dump_from_ns and +dump_to_ns, for the power of a
// gate-level tile on the bench's workload.
module ssm_tile_activity_dump;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "dump window not given");
    end
    #(from_ns);
    $dumpfile("tile0.vcd");
    $dumpvars(0, ssm_cluster_tb.dut.u_tile0);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
  end
endmodule

bind ssm_cluster_tb ssm_tile_activity_dump u_tile_activity_dump();
