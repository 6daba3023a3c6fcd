// Clock select between the functional and the test clock, built on kit cells.
module clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // A plain AND-OR keeps each clock's way behind its select, so case analysis
  // on sel stops the other clock. A mux left to synthesis became an OA222
  // whose consensus term let clk_b through with sel held low.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
