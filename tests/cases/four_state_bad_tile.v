module lut_tile (clk, rst_n, scan_en, scan_in, scan_out, tbl_valid, tbl_row, tbl_data, idx_data, idx_valid, idx_swap,
    idx_slot, idx_plane, idx_first, idx_last, drn_pop, drn_valid, drn_data);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [1:0] tbl_valid;
 input [7:0] tbl_row;
 input [159:0] tbl_data;
 input [159:0] idx_data;
 input idx_valid;
 input idx_swap;
 input [2:0] idx_slot;
 input [1:0] idx_plane;
 input idx_first;
 input idx_last;
 input drn_pop;
 output drn_valid;
 output [95:0] drn_data;

 wire zero;
 wire rst_qn;
 wire rst_q;
 wire pop_d;
 wire pop_qn;
 wire pop_q;
 wire valid_qn;
 wire enable;
 wire enable_n;
 wire valid_next;
 wire valid_d;
 wire data_qn;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 SDFHx1_ASAP7_75t_R rst_reg (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(rst_qn));
 INVx1_ASAP7_75t_SL rst_inv (.A(rst_qn), .Y(rst_q));
 AND2x2_ASAP7_75t_R pop_gate (.A(drn_pop), .B(rst_q), .Y(pop_d));
 SDFHx1_ASAP7_75t_R pop_reg (.CLK(clk), .D(pop_d), .SE(scan_en), .SI(rst_qn), .QN(pop_qn));
 INVx1_ASAP7_75t_R pop_inv (.A(pop_qn), .Y(pop_q));
 OR2x2_ASAP7_75t_L enable_gate (.A(pop_q), .B(drn_valid), .Y(enable));
 INVx1_ASAP7_75t_R enable_inv (.A(enable), .Y(enable_n));
 AO22x1_ASAP7_75t_R valid_mux (.A1(enable), .A2(pop_q), .B1(enable_n), .B2(drn_valid), .Y(valid_next));
 // drn_valid has no reset term, so its hold path keeps the X it starts with.
 BUFx2_ASAP7_75t_R valid_buffer (.A(valid_next), .Y(valid_d));
 SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_d), .SE(scan_en), .SI(pop_qn), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_inv (.A(valid_qn), .Y(drn_valid));
 SDFHx1_ASAP7_75t_SL data_reg (.CLK(clk), .D(data_qn), .SE(scan_en), .SI(valid_qn), .QN(data_qn));
 INVx1_ASAP7_75t_R data_inv (.A(data_qn), .Y(drn_data[0]));
 assign drn_data[95:1] = {95{zero}};
 assign scan_out = {8{zero}};
endmodule
