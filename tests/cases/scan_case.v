// Hand-written scan case: the TAP's RTL and two chains over two clock domains
module scan_case (core_clk,
    fabric_clk,
    jtag_tck,
    jtag_trst_n,
    jtag_tms,
    jtag_tdi,
    jtag_tdo,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input fabric_clk;
 input jtag_tck;
 input jtag_trst_n;
 input jtag_tms;
 input jtag_tdi;
 output jtag_tdo;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode;
 wire \core_a_q[0] ;
 wire \core_a_q[1] ;
 wire \core_a_q[2] ;
 wire core_a_lockup;
 wire \fabric_q[0] ;
 wire \fabric_q[1] ;
 wire \core_b_q[0] ;
 wire \core_b_q[1] ;
 wire \core_b_q[2] ;
 wire \core_b_q[3] ;

 tvp_tap u_tap (.jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .tck_rst(1'b0),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .test_mode(test_mode),
    .core_reset_caught_tck(1'b0),
    .core_in_reset_tck(1'b0),
    .bist_req(),
    .bist_ack(1'b0),
    .bist_done_core(1'b0),
    .bist_fail_core(32'h0));
 SDFHx1_ASAP7_75t_R \core_a[0]  (.CLK(core_clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\core_a_q[0] ));
 SDFHx2_ASAP7_75t_L \core_a[1]  (.CLK(core_clk),
    .D(\core_a_q[0] ),
    .SE(scan_en),
    .SI(\core_a_q[0] ),
    .QN(\core_a_q[1] ));
 SDFHx1_ASAP7_75t_SL \core_a[2]  (.CLK(core_clk),
    .D(\core_a_q[1] ),
    .SE(scan_en),
    .SI(\core_a_q[1] ),
    .QN(\core_a_q[2] ));
 DLLx1_ASAP7_75t_R core_a_lockup_latch (.CLK(core_clk),
    .D(\core_a_q[2] ),
    .Q(core_a_lockup));
 SDFHx1_ASAP7_75t_R \fabric[0]  (.CLK(fabric_clk),
    .D(\core_a_q[2] ),
    .SE(scan_en),
    .SI(core_a_lockup),
    .QN(\fabric_q[0] ));
 SDFHx1_ASAP7_75t_R \fabric[1]  (.CLK(fabric_clk),
    .D(\fabric_q[0] ),
    .SE(scan_en),
    .SI(\fabric_q[0] ),
    .QN(\fabric_q[1] ));
 DLLx1_ASAP7_75t_R fabric_lockup_latch (.CLK(fabric_clk),
    .D(\fabric_q[1] ),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R \core_b[0]  (.CLK(core_clk),
    .D(\fabric_q[1] ),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(\core_b_q[0] ));
 SDFHx1_ASAP7_75t_R \core_b[1]  (.CLK(core_clk),
    .D(\core_b_q[0] ),
    .SE(scan_en),
    .SI(\core_b_q[0] ),
    .QN(\core_b_q[1] ));
 SDFHx1_ASAP7_75t_R \core_b[2]  (.CLK(core_clk),
    .D(\core_b_q[1] ),
    .SE(scan_en),
    .SI(\core_b_q[1] ),
    .QN(\core_b_q[2] ));
 SDFHx1_ASAP7_75t_R \core_b[3]  (.CLK(core_clk),
    .D(\core_b_q[2] ),
    .SE(scan_en),
    .SI(\core_b_q[2] ),
    .QN(\core_b_q[3] ));
 DLLx1_ASAP7_75t_R core_b_lockup_latch (.CLK(core_clk),
    .D(\core_b_q[3] ),
    .Q(scan_out[1]));
endmodule
