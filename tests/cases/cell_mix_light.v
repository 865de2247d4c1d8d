// Hand-written cell mix case: one hold buffer in twenty cells, two of them SLVT
module cell_mix_light (clk, d, q);
 input clk;
 input d;
 output q;
 wire [18:0] n;

 DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(n[0]));
 DFFHQNx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(clk), .D(n[17]), .QN(n[1]));
 DFFHQNx1_ASAP7_75t_L \state[2]$_DFF_P_  (.CLK(clk), .D(n[1]), .QN(n[2]));
 DFFHQNx1_ASAP7_75t_L \state[3]$_DFF_P_  (.CLK(clk), .D(n[2]), .QN(n[3]));
 NAND2xp5_ASAP7_75t_R _10_ (.A(n[0]), .B(n[3]), .Y(n[4]));
 NOR2xp33_ASAP7_75t_R _11_ (.A(n[4]), .B(n[1]), .Y(n[5]));
 AO21x1_ASAP7_75t_R _12_ (.A1(n[5]), .A2(n[2]), .B(n[0]), .Y(n[6]));
 OA21x2_ASAP7_75t_L _13_ (.A1(n[6]), .A2(n[3]), .B(n[4]), .Y(n[7]));
 XOR2xp5_ASAP7_75t_R _14_ (.A(n[7]), .B(n[5]), .Y(n[8]));
 INVx1_ASAP7_75t_R _15_ (.A(n[8]), .Y(n[9]));
 AND2x2_ASAP7_75t_L _16_ (.A(n[9]), .B(n[6]), .Y(n[10]));
 OR2x2_ASAP7_75t_R _17_ (.A(n[10]), .B(n[7]), .Y(n[11]));
 NAND2xp5_ASAP7_75t_SL _18_ (.A(n[11]), .B(n[9]), .Y(n[12]));
 AOI21xp5_ASAP7_75t_R _19_ (.A1(n[12]), .A2(n[10]), .B(n[8]), .Y(n[13]));
 OAI21xp5_ASAP7_75t_SL _20_ (.A1(n[13]), .A2(n[11]), .B(n[12]), .Y(n[14]));
 MAJx2_ASAP7_75t_R _21_ (.A(n[14]), .B(n[13]), .C(n[12]), .Y(n[15]));
 INVx2_ASAP7_75t_R _22_ (.A(n[15]), .Y(n[16]));
 BUFx2_ASAP7_75t_R hold1 (.A(n[16]), .Y(n[17]));
 BUFx4_ASAP7_75t_R output2 (.A(n[16]), .Y(n[18]));
 BUFx2_ASAP7_75t_R \u_ctrl.hold3  (.A(n[18]), .Y(q));
endmodule
