// Builds the eight signed subset sums of one chunk per lane for the table bus.
module table_builder #(
  localparam int ROWS  = lut_sizes::ROWS,
  localparam int LANES = (ROWS + 7) / 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    lane_send,
  input  logic [4*LANES-1:0]  lane_row,
  input  logic [72*LANES-1:0] lane_pairs,        // head beat of each lane as pair sums
  output logic [LANES-1:0]    tbl_valid,
  output logic [4*LANES-1:0]  tbl_row,
  output logic [80*LANES-1:0] tbl_data
);

  logic [80*LANES-1:0] entries;

  // SUBSET SUMS

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [35:0]       chunk;
    logic signed [8:0] pair [4];
    logic signed [9:0] low_sum;                // a0 + a1
    logic signed [9:0] low_difference;         // a0 - a1
    logic signed [9:0] high_sum;               // a2 + a3
    logic signed [9:0] high_difference;        // a2 - a3

    // Even rows sit in the low half of a beat, odd rows in the high half.
    assign chunk = lane_row[4*l] ? lane_pairs[72*l+36 +: 36] : lane_pairs[72*l +: 36];

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign pair[i] = chunk[9*i +: 9];
    end

    assign low_sum         = 10'(pair[0]);
    assign low_difference  = 10'(pair[1]);
    assign high_sum        = 10'(pair[2]);
    assign high_difference = 10'(pair[3]);

    // Entry bit 0 negates a1, bit 1 negates a2, bit 2 negates a3.
    assign entries[80*l +  0 +: 10] = low_sum        + high_sum;
    assign entries[80*l + 10 +: 10] = low_difference + high_sum;
    assign entries[80*l + 20 +: 10] = low_sum        - high_difference;
    assign entries[80*l + 30 +: 10] = low_difference - high_difference;
    assign entries[80*l + 40 +: 10] = low_sum        + high_difference;
    assign entries[80*l + 50 +: 10] = low_difference + high_difference;
    assign entries[80*l + 60 +: 10] = low_sum        - high_sum;
    assign entries[80*l + 70 +: 10] = low_difference - high_sum;
  end

  // TABLE BUS REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= '0;
    end else begin
      tbl_valid <= lane_send;
    end
  end

  always_ff @(posedge clk) begin
    tbl_row  <= lane_row;
    tbl_data <= entries;
  end

endmodule
