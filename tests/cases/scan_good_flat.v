// Two chains of five scan flops: an inverter inside chain 0, a gated
// branch, a low-threshold flop, a lockup latch and an inverting end cell
// on chain 1, and a tap cell.
// chain 0 length 5
// chain 1 length 5
module scan_case (clk,
    rst_n,
    scan_en,
    d_in,
    scan_in,
    scan_out,
    q_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] d_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q_out;

 wire clk_a;
 wire clk_b;
 wire clk_b2;
 wire clk_gated;
 wire se;
 wire si0;
 wire f0_qn;
 wire f1_qn;
 wire f1_inv;
 wire f2_qn;
 wire f3_qn;
 wire f4_qn;
 wire g0_qn;
 wire g1_qn;
 wire g1_latched;
 wire g2_qn;
 wire g3_qn;
 wire g4_qn;
 wire d_a;
 wire d_b;

 TAPCELL_ASAP7_75t_R tap_0 ();
 BUFx2_ASAP7_75t_R clk_buffer_a (.A(clk),
    .Y(clk_a));
 BUFx2_ASAP7_75t_R clk_buffer_b (.A(clk),
    .Y(clk_b));
 BUFx2_ASAP7_75t_R clk_buffer_b2 (.A(clk_b),
    .Y(clk_b2));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_a),
    .ENA(d_in[3]),
    .SE(se),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 NAND2x1_ASAP7_75t_R d_gate_a (.A(d_in[0]),
    .B(rst_n),
    .Y(d_a));
 AND2x2_ASAP7_75t_R d_gate_b (.A(d_in[1]),
    .B(f3_qn),
    .Y(d_b));
 AND2x2_ASAP7_75t_R q_gate (.A(f4_qn),
    .B(g4_qn),
    .Y(q_out));

 BUFx2_ASAP7_75t_R si_buffer (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \f[0]  (.CLK(clk_a),
    .D(d_a),
    .SE(se),
    .SI(si0),
    .QN(f0_qn));
 SDFHx1_ASAP7_75t_L \f[1]  (.CLK(clk_a),
    .D(d_b),
    .SE(se),
    .SI(f0_qn),
    .QN(f1_qn));
 INVx1_ASAP7_75t_R chain_inverter (.A(f1_qn),
    .Y(f1_inv));
 SDFHx1_ASAP7_75t_R \f[2]  (.CLK(clk_gated),
    .D(d_in[2]),
    .SE(se),
    .SI(f1_inv),
    .QN(f2_qn));
 SDFHx1_ASAP7_75t_R \f[3]  (.CLK(clk_gated),
    .D(f2_qn),
    .SE(se),
    .SI(f2_qn),
    .QN(f3_qn));
 SDFHx1_ASAP7_75t_R \f[4]  (.CLK(clk_a),
    .D(d_a),
    .SE(se),
    .SI(f3_qn),
    .QN(f4_qn));
 BUFx2_ASAP7_75t_R end_0 (.A(f4_qn),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \g[0]  (.CLK(clk_a),
    .D(d_b),
    .SE(se),
    .SI(scan_in[1]),
    .QN(g0_qn));
 SDFHx1_ASAP7_75t_R \g[1]  (.CLK(clk_a),
    .D(d_in[1]),
    .SE(se),
    .SI(g0_qn),
    .QN(g1_qn));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk_a),
    .D(g1_qn),
    .Q(g1_latched));
 SDFHx1_ASAP7_75t_R \g[2]  (.CLK(clk_b2),
    .D(d_in[0]),
    .SE(se),
    .SI(g1_latched),
    .QN(g2_qn));
 SDFHx1_ASAP7_75t_R \g[3]  (.CLK(clk_b2),
    .D(g2_qn),
    .SE(se),
    .SI(g2_qn),
    .QN(g3_qn));
 SDFHx1_ASAP7_75t_R \g[4]  (.CLK(clk_b2),
    .D(d_a),
    .SE(se),
    .SI(g3_qn),
    .QN(g4_qn));
 INVx1_ASAP7_75t_R end_1 (.A(g4_qn),
    .Y(scan_out[1]));
endmodule
