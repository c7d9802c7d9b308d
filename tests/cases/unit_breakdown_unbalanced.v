module ssm_tile(clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire _000001_;
  DFFHQNx1_ASAP7_75t_R \u_egress.state_out_data[0]$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk),
    .D(in_data)
  );
  INVx1_ASAP7_75t_R _000002_ (
    .Y(out_data),
    .A(_000001_)
  ) ;
endmodule
