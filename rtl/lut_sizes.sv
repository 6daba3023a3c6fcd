// Sizes that the hardened tile and the top must share.
package lut_sizes;

  // PE rows per tile, even, 4 to 10. The tile is hardened and takes no
  // parameter from the top, so both levels read ROWS here, set by LUT_ROWS.
`ifdef LUT_ROWS
  localparam int ROWS = `LUT_ROWS;
`else
  localparam int ROWS = 10;
`endif

endpackage
