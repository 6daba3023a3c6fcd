// A tile set to ROWS 8 apart from the package's value, which must not elaborate.
module tile_rows8;

  lut_tile #(
    .ROWS (8)
  ) tile ();

endmodule
