module ssm_tile(clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire _000001_;
  wire _000002_;
  DFFHQNx1_ASAP7_75t_R \u_ingress.input_data[0]$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk),
    .D(in_data)
  );
  INVx1_ASAP7_75t_R _000003_ (
    .Y(_000002_),
    .A(_000001_)
  );
  SPARE_GATE_ASAP7_75t_R _000004_ (
    .Y(out_data),
    .A(_000002_)
  );
endmodule
