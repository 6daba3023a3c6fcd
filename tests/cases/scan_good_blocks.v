// Two chains that run through two instances of a block, two flops of
// each, and end on a segment of top flops, as the top runs through its tiles.
// chain 0 length 6
// chain 1 length 5
module scan_block (clk,
    scan_en,
    d_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire b0_qn;
 wire b1_qn;

 SDFHx1_ASAP7_75t_R \a[0]  (.CLK(clk),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 SDFHx1_ASAP7_75t_R \a[1]  (.CLK(clk),
    .D(a0_qn),
    .SE(scan_en),
    .SI(a0_qn),
    .QN(a1_qn));
 BUFx2_ASAP7_75t_R end_0 (.A(a1_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \b[0]  (.CLK(clk),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_R \b[1]  (.CLK(clk),
    .D(b0_qn),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(b1_qn));
 BUFx2_ASAP7_75t_R end_1 (.A(b1_qn),
    .Y(scan_out[1]));
endmodule

module scan_blocks (clk,
    scan_en,
    d_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] d_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_a;
 wire [1:0] link;
 wire [1:0] exit;
 wire t0_qn;
 wire t1_qn;
 wire t2_qn;

 BUFx4_ASAP7_75t_SL clk_buffer (.A(clk),
    .Y(clk_a));
 scan_block \u_block[0]  (.clk(clk_a),
    .scan_en(scan_en),
    .d_in(d_in[0]),
    .scan_in(scan_in),
    .scan_out(link));
 scan_block \u_block[1]  (.clk(clk_a),
    .scan_en(scan_en),
    .d_in(d_in[1]),
    .scan_in({link[1],
    link[0]}),
    .scan_out({exit[1],
    exit[0]}));
 SDFHx1_ASAP7_75t_SL \t[0]  (.CLK(clk),
    .D(d_in[0]),
    .SE(scan_en),
    .SI(exit[0]),
    .QN(t0_qn));
 SDFHx1_ASAP7_75t_SL \t[1]  (.CLK(clk),
    .D(d_in[1]),
    .SE(scan_en),
    .SI(t0_qn),
    .QN(t1_qn));
 INVx1_ASAP7_75t_R end_0 (.A(t1_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \t[2]  (.CLK(clk),
    .D(d_in[0]),
    .SE(scan_en),
    .SI(exit[1]),
    .QN(t2_qn));
 INVx1_ASAP7_75t_R end_1 (.A(t2_qn),
    .Y(scan_out[1]));
endmodule
