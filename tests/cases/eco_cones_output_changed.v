module eco_tile(clk, scan_en, scan_in, in_valid, in_data, flag_out, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input in_valid;
  input [3:0] in_data;
  output flag_out;
  output scan_out;
  wire _10001_;
  wire _10002_;
  wire _10003_;
  wire _10004_;
  wire _10005_;
  wire _10010_;
  wire _10011_;
  wire _10012_;
  wire _10013_;
  wire _10014_;
  wire _10015_;
  wire _10016_;
  wire _10017_;
  wire _10018_;
  wire _10019_;
  wire _10020_;
  wire _10021_;
  wire _10022_;
  wire _10023_;
  wire _10024_;
  wire _10025_;
  wire _10026_;
  wire _10027_;
  wire _10028_;
  wire _10029_;
  wire _10030_;
  wire _10031_;
  wire _10032_;
  wire _10033_;
  wire _10034_;
  wire _10035_;
  wire _10036_;
  wire _10037_;
  wire _10038_;
  wire _10039_;
  wire _10040_;
  wire _10041_;
  wire _10050_;
  wire _10051_;
  wire _10052_;
  wire _10053_;
  wire _10054_;
  wire _10055_;
  wire _10056_;
  wire _10057_;
  wire _10058_;
  wire _10059_;
  DFFHQNx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (
    .QN(_10001_),
    .CLK(clk),
    .D(_10050_)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (
    .QN(_10002_),
    .CLK(clk),
    .D(_10052_)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.q[2]$_DFF_P_  (
    .QN(_10003_),
    .CLK(clk),
    .D(_10055_)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.q[3]$_DFF_P_  (
    .QN(_10004_),
    .CLK(clk),
    .D(_10058_)
  );
  DFFHQNx1_ASAP7_75t_R \u_b.flag$_DFF_P_  (
    .QN(_10005_),
    .CLK(clk),
    .D(_10059_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[0]$_DFF_P_  (
    .QN(_10010_),
    .CLK(clk),
    .D(in_data[3])
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[1]$_DFF_P_  (
    .QN(_10011_),
    .CLK(clk),
    .D(_10010_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[2]$_DFF_P_  (
    .QN(_10012_),
    .CLK(clk),
    .D(_10011_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[3]$_DFF_P_  (
    .QN(_10013_),
    .CLK(clk),
    .D(_10012_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[4]$_DFF_P_  (
    .QN(_10014_),
    .CLK(clk),
    .D(_10013_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[5]$_DFF_P_  (
    .QN(_10015_),
    .CLK(clk),
    .D(_10014_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[6]$_DFF_P_  (
    .QN(_10016_),
    .CLK(clk),
    .D(_10015_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[7]$_DFF_P_  (
    .QN(_10017_),
    .CLK(clk),
    .D(_10016_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[8]$_DFF_P_  (
    .QN(_10018_),
    .CLK(clk),
    .D(_10017_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[9]$_DFF_P_  (
    .QN(_10019_),
    .CLK(clk),
    .D(_10018_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[10]$_DFF_P_  (
    .QN(_10020_),
    .CLK(clk),
    .D(_10019_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[11]$_DFF_P_  (
    .QN(_10021_),
    .CLK(clk),
    .D(_10020_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[12]$_DFF_P_  (
    .QN(_10022_),
    .CLK(clk),
    .D(_10021_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[13]$_DFF_P_  (
    .QN(_10023_),
    .CLK(clk),
    .D(_10022_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[14]$_DFF_P_  (
    .QN(_10024_),
    .CLK(clk),
    .D(_10023_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[15]$_DFF_P_  (
    .QN(_10025_),
    .CLK(clk),
    .D(_10024_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[16]$_DFF_P_  (
    .QN(_10026_),
    .CLK(clk),
    .D(_10025_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[17]$_DFF_P_  (
    .QN(_10027_),
    .CLK(clk),
    .D(_10026_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[18]$_DFF_P_  (
    .QN(_10028_),
    .CLK(clk),
    .D(_10027_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[19]$_DFF_P_  (
    .QN(_10029_),
    .CLK(clk),
    .D(_10028_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[20]$_DFF_P_  (
    .QN(_10030_),
    .CLK(clk),
    .D(_10029_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[21]$_DFF_P_  (
    .QN(_10031_),
    .CLK(clk),
    .D(_10030_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[22]$_DFF_P_  (
    .QN(_10032_),
    .CLK(clk),
    .D(_10031_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[23]$_DFF_P_  (
    .QN(_10033_),
    .CLK(clk),
    .D(_10032_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[24]$_DFF_P_  (
    .QN(_10034_),
    .CLK(clk),
    .D(_10033_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[25]$_DFF_P_  (
    .QN(_10035_),
    .CLK(clk),
    .D(_10034_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[26]$_DFF_P_  (
    .QN(_10036_),
    .CLK(clk),
    .D(_10035_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[27]$_DFF_P_  (
    .QN(_10037_),
    .CLK(clk),
    .D(_10036_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[28]$_DFF_P_  (
    .QN(_10038_),
    .CLK(clk),
    .D(_10037_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[29]$_DFF_P_  (
    .QN(_10039_),
    .CLK(clk),
    .D(_10038_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[30]$_DFF_P_  (
    .QN(_10040_),
    .CLK(clk),
    .D(_10039_)
  );
  DFFHQNx1_ASAP7_75t_R \u_c.count[31]$_DFF_P_  (
    .QN(_10041_),
    .CLK(clk),
    .D(_10040_)
  );
  AND2x2_ASAP7_75t_R _20001_ (
    .Y(_10050_),
    .A(in_valid),
    .B(in_data[0])
  );
  AND2x2_ASAP7_75t_R _20002_ (
    .Y(_10051_),
    .A(in_data[1]),
    .B(_10001_)
  );
  INVx1_ASAP7_75t_R _20003_ (
    .Y(_10052_),
    .A(_10051_)
  );
  AO21x1_ASAP7_75t_R _20004_ (
    .Y(_10053_),
    .A1(in_data[2]),
    .A2(_10002_),
    .B(_10003_)
  );
  INVx1_ASAP7_75t_R _20005_ (
    .Y(_10054_),
    .A(_10053_)
  );
  INVx1_ASAP7_75t_R _20006_ (
    .Y(_10055_),
    .A(_10054_)
  );
  INVx1_ASAP7_75t_R _20007_ (
    .Y(_10056_),
    .A(_10004_)
  );
  INVx1_ASAP7_75t_R _20008_ (
    .Y(_10057_),
    .A(in_valid)
  );
  NAND2xp5_ASAP7_75t_R _20009_ (
    .Y(_10058_),
    .A(_10056_),
    .B(_10057_)
  );
  BUFx2_ASAP7_75t_R _20010_ (
    .Y(flag_out),
    .A(_10005_)
  );
  AND2x2_ASAP7_75t_R _20011_ (
    .Y(_10059_),
    .A(flag_out),
    .B(in_valid)
  );
  BUFx2_ASAP7_75t_R _20012_ (
    .Y(scan_out),
    .A(_10041_)
  );
endmodule
