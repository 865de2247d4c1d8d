// Hand-written cell mix case: a behavioural statement, which no netlist has
module cell_mix_unparsed (clk, d, q);
 input clk;
 input d;
 output q;
 reg q;

 always @(posedge clk) q <= d;
endmodule
