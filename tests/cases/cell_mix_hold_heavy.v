// Hand-written cell mix case: hold buffers take a third of the area, and
// half of the cells are SLVT
module cell_mix_hold_heavy (clk, d, q);
 input clk;
 input d;
 output q;
 wire [4:0] n;

 DFFHQNx1_ASAP7_75t_SL \state[0]$_DFF_P_  (.CLK(clk), .D(n[3]), .QN(n[0]));
 NAND2xp5_ASAP7_75t_SL _10_ (.A(n[0]), .B(d), .Y(n[1]));
 INVx1_ASAP7_75t_R _11_ (.A(n[1]), .Y(n[2]));
 BUFx2_ASAP7_75t_R hold1 (.A(n[2]), .Y(n[4]));
 BUFx4_ASAP7_75t_SL hold2 (.A(n[4]), .Y(n[3]));
 BUFx2_ASAP7_75t_R output3 (.A(n[0]), .Y(q));
endmodule
