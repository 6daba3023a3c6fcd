// Sizes that the hardened tile and the top must share.
package lut_sizes;

  // PE rows per tile, even, 4 to 10. Every module takes ROWS from here as a
  // local parameter, so no override can set one level apart from the other.
`ifdef LUT_ROWS
  localparam int ROWS = `LUT_ROWS;
`else
  localparam int ROWS = 10;
`endif

endpackage
