module eco_tile (clk,
    scan_en,
    scan_in,
    in_valid,
    in_data,
    flag_out,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input in_valid;
 input [3:0] in_data;
 output flag_out;
 output scan_out;

 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire _00005_;
 wire _00010_;
 wire _00011_;
 wire _00012_;
 wire _00013_;
 wire _00014_;
 wire _00015_;
 wire _00016_;
 wire _00017_;
 wire _00018_;
 wire _00019_;
 wire _00020_;
 wire _00021_;
 wire _00022_;
 wire _00023_;
 wire _00024_;
 wire _00025_;
 wire _00026_;
 wire _00027_;
 wire _00028_;
 wire _00029_;
 wire _00030_;
 wire _00031_;
 wire _00032_;
 wire _00033_;
 wire _00034_;
 wire _00035_;
 wire _00036_;
 wire _00037_;
 wire _00038_;
 wire _00039_;
 wire _00040_;
 wire _00041_;
 wire _00050_;
 wire _00051_;
 wire _00052_;
 wire _00053_;
 wire _00054_;
 wire _00055_;
 wire net1;
 wire clknet_0_clk;

 AND2x2_ASAP7_75t_R _40001_ (.A(in_data[0]),
    .B(in_valid),
    .Y(_00050_));
 BUFx2_ASAP7_75t_R _40002_ (.A(_00050_),
    .Y(net1));
 NAND2xp5_ASAP7_75t_R _40003_ (.A(_00001_),
    .B(in_data[1]),
    .Y(_00051_));
 AO21x1_ASAP7_75t_R _40004_ (.A1(_00002_),
    .A2(in_data[2]),
    .B(_00003_),
    .Y(_00052_));
 OR2x2_ASAP7_75t_R _40005_ (.A(_00004_),
    .B(in_valid),
    .Y(_00053_));
 INVx1_ASAP7_75t_R _40006_ (.A(_00005_),
    .Y(_00054_));
 AND2x2_ASAP7_75t_R _40007_ (.A(in_valid),
    .B(_00054_),
    .Y(_00055_));
 BUFx2_ASAP7_75t_R _40008_ (.A(_00054_),
    .Y(flag_out));
 BUFx2_ASAP7_75t_R _40009_ (.A(_00041_),
    .Y(scan_out));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00001_),
    .D(net1),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00002_),
    .D(_00051_),
    .SE(scan_en),
    .SI(_00001_));
 SDFHx1_ASAP7_75t_R \u_a.q[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00003_),
    .D(_00052_),
    .SE(scan_en),
    .SI(_00002_));
 SDFHx1_ASAP7_75t_R \u_a.q[3]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00004_),
    .D(_00053_),
    .SE(scan_en),
    .SI(_00003_));
 SDFHx1_ASAP7_75t_R \u_b.flag$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00005_),
    .D(_00055_),
    .SE(scan_en),
    .SI(_00004_));
 SDFHx1_ASAP7_75t_R \u_c.count[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00010_),
    .D(in_data[3]),
    .SE(scan_en),
    .SI(_00005_));
 SDFHx1_ASAP7_75t_R \u_c.count[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00011_),
    .D(_00010_),
    .SE(scan_en),
    .SI(_00010_));
 SDFHx1_ASAP7_75t_R \u_c.count[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00012_),
    .D(_00011_),
    .SE(scan_en),
    .SI(_00011_));
 SDFHx1_ASAP7_75t_R \u_c.count[3]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00013_),
    .D(_00012_),
    .SE(scan_en),
    .SI(_00012_));
 SDFHx1_ASAP7_75t_R \u_c.count[4]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00014_),
    .D(_00013_),
    .SE(scan_en),
    .SI(_00013_));
 SDFHx1_ASAP7_75t_R \u_c.count[5]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00015_),
    .D(_00014_),
    .SE(scan_en),
    .SI(_00014_));
 SDFHx1_ASAP7_75t_R \u_c.count[6]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00016_),
    .D(_00015_),
    .SE(scan_en),
    .SI(_00015_));
 SDFHx1_ASAP7_75t_R \u_c.count[7]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00017_),
    .D(_00016_),
    .SE(scan_en),
    .SI(_00016_));
 SDFHx1_ASAP7_75t_R \u_c.count[8]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00018_),
    .D(_00017_),
    .SE(scan_en),
    .SI(_00017_));
 SDFHx1_ASAP7_75t_R \u_c.count[9]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00019_),
    .D(_00018_),
    .SE(scan_en),
    .SI(_00018_));
 SDFHx1_ASAP7_75t_R \u_c.count[10]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00020_),
    .D(_00019_),
    .SE(scan_en),
    .SI(_00019_));
 SDFHx1_ASAP7_75t_R \u_c.count[11]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00021_),
    .D(_00020_),
    .SE(scan_en),
    .SI(_00020_));
 SDFHx1_ASAP7_75t_R \u_c.count[12]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00022_),
    .D(_00021_),
    .SE(scan_en),
    .SI(_00021_));
 SDFHx1_ASAP7_75t_R \u_c.count[13]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00023_),
    .D(_00022_),
    .SE(scan_en),
    .SI(_00022_));
 SDFHx1_ASAP7_75t_R \u_c.count[14]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00024_),
    .D(_00023_),
    .SE(scan_en),
    .SI(_00023_));
 SDFHx1_ASAP7_75t_R \u_c.count[15]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00025_),
    .D(_00024_),
    .SE(scan_en),
    .SI(_00024_));
 SDFHx1_ASAP7_75t_R \u_c.count[16]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00026_),
    .D(_00025_),
    .SE(scan_en),
    .SI(_00025_));
 SDFHx1_ASAP7_75t_R \u_c.count[17]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00027_),
    .D(_00026_),
    .SE(scan_en),
    .SI(_00026_));
 SDFHx1_ASAP7_75t_R \u_c.count[18]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00028_),
    .D(_00027_),
    .SE(scan_en),
    .SI(_00027_));
 SDFHx1_ASAP7_75t_R \u_c.count[19]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00029_),
    .D(_00028_),
    .SE(scan_en),
    .SI(_00028_));
 SDFHx1_ASAP7_75t_R \u_c.count[20]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00030_),
    .D(_00029_),
    .SE(scan_en),
    .SI(_00029_));
 SDFHx1_ASAP7_75t_R \u_c.count[21]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00031_),
    .D(_00030_),
    .SE(scan_en),
    .SI(_00030_));
 SDFHx1_ASAP7_75t_R \u_c.count[22]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00032_),
    .D(_00031_),
    .SE(scan_en),
    .SI(_00031_));
 SDFHx1_ASAP7_75t_R \u_c.count[23]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00033_),
    .D(_00032_),
    .SE(scan_en),
    .SI(_00032_));
 SDFHx1_ASAP7_75t_R \u_c.count[24]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00034_),
    .D(_00033_),
    .SE(scan_en),
    .SI(_00033_));
 SDFHx1_ASAP7_75t_R \u_c.count[25]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00035_),
    .D(_00034_),
    .SE(scan_en),
    .SI(_00034_));
 SDFHx1_ASAP7_75t_R \u_c.count[26]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00036_),
    .D(_00035_),
    .SE(scan_en),
    .SI(_00035_));
 SDFHx1_ASAP7_75t_R \u_c.count[27]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00037_),
    .D(_00036_),
    .SE(scan_en),
    .SI(_00036_));
 SDFHx1_ASAP7_75t_R \u_c.count[28]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00038_),
    .D(_00037_),
    .SE(scan_en),
    .SI(_00037_));
 SDFHx1_ASAP7_75t_R \u_c.count[29]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00039_),
    .D(_00038_),
    .SE(scan_en),
    .SI(_00038_));
 SDFHx1_ASAP7_75t_R \u_c.count[30]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00040_),
    .D(_00039_),
    .SE(scan_en),
    .SI(_00039_));
 SDFHx1_ASAP7_75t_R \u_c.count[31]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00041_),
    .D(_00040_),
    .SE(scan_en),
    .SI(_00040_));
endmodule
