// One tile's slice of the index port, with its own copy of the FIFO control.
module idx_ingress #(
  localparam int ROWS = lut_sizes::ROWS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               idx_valid,
  input  logic [16*ROWS-1:0] idx_data,
  input  logic               accept,              // idx_ready for the next cycle
  input  logic               fire,
  output logic [16*ROWS-1:0] tile_data
);

  logic                    ready;
  logic                    in_valid;
  logic [16*ROWS-1:0]      in_data;
  logic [1:0]              count;                 // beats in the entries, 0 to 2
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0][16*ROWS-1:0] entry;

  // INPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready    <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready    <= accept;
      in_valid <= idx_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= idx_data;
  end

  // ENTRIES

  // Every accepted beat is written, also one that fires straight from the
  // input register. Both pointers then step together and the count stays 0.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic               entry_clk;
    logic [16*ROWS-1:0] value;

    cg_icg u_gate (
      .clk     (clk),
      .en      (in_valid & (write_pointer == 1'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count         <= count + 2'(in_valid) - 2'(fire);
      write_pointer <= write_pointer ^ in_valid;
      read_pointer  <= read_pointer ^ fire;
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    tile_data <= (count == 2'd0) ? in_data : entry[read_pointer];
  end

endmodule
