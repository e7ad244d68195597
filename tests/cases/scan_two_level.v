module scan_block (clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si_0;
 wire qn_0;
 wire qn_1;
 wire si_2;
 wire qn_2;
 wire qn_3;

 BUFx2_ASAP7_75t_R in_0 (.A(scan_in[0]),
    .Y(si_0));
 SDFHx1_ASAP7_75t_R \stage_q[0]  (.CLK(clk),
    .D(d),
    .QN(qn_0),
    .SE(scan_en),
    .SI(si_0));
 SDFHx1_ASAP7_75t_L \stage_q[1]  (.CLK(clk),
    .D(qn_0),
    .QN(qn_1),
    .SE(scan_en),
    .SI(qn_0));
 INVx1_ASAP7_75t_R hold_0 (.A(qn_1),
    .Y(si_2));
 SDFHx1_ASAP7_75t_SL \stage_q[2]  (.CLK(clk),
    .D(qn_1),
    .QN(qn_2),
    .SE(scan_en),
    .SI(si_2));
 SDFHx1_ASAP7_75t_R \other_q  (.CLK(clk),
    .D(qn_2),
    .QN(qn_3),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R out_0 (.A(qn_2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out_1 (.A(qn_3),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R out_q (.A(qn_3),
    .Y(q));
endmodule

module scan_two_level (clk,
    rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire top_qn_0;
 wire top_qn_1;
 wire block_0_q;
 wire block_1_q;
 wire \block_0_out[0] ;
 wire [1:0] block_1_out;

 SDFHx1_ASAP7_75t_R \top_q[0]  (.CLK(clk),
    .D(d),
    .QN(top_qn_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 scan_block u_block_0 (.clk(clk),
    .scan_en(scan_en),
    .d(top_qn_0),
    .q(block_0_q),
    .scan_in({ scan_in[1], top_qn_0 }),
    .scan_out({ scan_out[1], \block_0_out[0]  }));
 scan_block u_block_1 (.clk(clk),
    .scan_en(scan_en),
    .d(block_0_q),
    .q(block_1_q),
    .scan_in({ scan_in[2], \block_0_out[0]  }),
    .scan_out(block_1_out));
 SDFHx1_ASAP7_75t_R \top_q[1]  (.CLK(clk),
    .D(block_1_q),
    .QN(top_qn_1),
    .SE(scan_en),
    .SI(block_1_out[1]));
 BUFx2_ASAP7_75t_R out_0 (.A(block_1_out[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out_2 (.A(top_qn_1),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R out_q (.A(top_qn_1),
    .Y(q));
endmodule
