// A top set to ROWS 8 over tiles at the package's value, which must not elaborate.
module engine_rows8;

  lut_engine #(
    .ROWS (8)
  ) engine ();

endmodule
