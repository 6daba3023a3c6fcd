// Hardened tile of ROWS by four lookup PEs feeding four column accumulators.
module lut_tile #(
  localparam int ROWS  = lut_sizes::ROWS,
  localparam int LANES = (ROWS + 7) / 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic [LANES-1:0]    tbl_valid,
  input  logic [4*LANES-1:0]  tbl_row,
  input  logic [80*LANES-1:0] tbl_data,
  input  logic [16*ROWS-1:0]  idx_data,
  input  logic                idx_valid,
  input  logic                idx_swap,
  input  logic [2:0]          idx_slot,
  input  logic [1:0]          idx_plane,
  input  logic                idx_first,
  input  logic                idx_last,
  input  logic                drn_pop,
  output logic                drn_valid,
  output logic [95:0]         drn_data
);

  logic                rst_n_q;
  logic [LANES-1:0]    tbl_valid_q;
  logic [4*LANES-1:0]  tbl_row_q;
  logic [80*LANES-1:0] tbl_data_q;
  logic [16*ROWS-1:0]  idx_data_q;
  logic                idx_valid_q;
  logic                idx_swap_q;
  logic [2:0]          idx_slot_q;
  logic [1:0]          idx_plane_q;
  logic                idx_first_q;
  logic                idx_last_q;
  logic                drn_pop_q;

  logic [ROWS-1:0][3:0] shadow_load;         // [row][column]
  logic [79:0]          row_table [ROWS];
  logic [79:0]          shadow_chain [4][ROWS];
  logic [3:0][23:0]     drain_out;
  logic [7:0]           drain_pointer;       // one-hot
  logic                 drain_clk;

  // SIZE

  if (ROWS < 4 || ROWS > 10 || ROWS % 2 != 0) begin : g_rows_refused
    $error("ROWS %0d is not an even value from 4 to 10", ROWS);
  end

  // SCAN

  // The chains are stitched into the netlist after placement, so scan_in has
  // no reader here and scan_out is only a placeholder.
  assign scan_out = '0;

  // PORT REGISTERS

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tbl_valid_q <= '0;
      idx_valid_q <= 1'b0;
      idx_swap_q  <= 1'b0;
      idx_first_q <= 1'b0;
      idx_last_q  <= 1'b0;
      drn_pop_q   <= 1'b0;
    end else begin
      tbl_valid_q <= tbl_valid;
      idx_valid_q <= idx_valid;
      idx_swap_q  <= idx_swap;
      idx_first_q <= idx_first;
      idx_last_q  <= idx_last;
      drn_pop_q   <= drn_pop;
    end
  end

  always_ff @(posedge clk) begin
    tbl_row_q   <= tbl_row;
    tbl_data_q  <= tbl_data;
    idx_data_q  <= idx_data;
    idx_slot_q  <= idx_slot;
    idx_plane_q <= idx_plane;
  end

  // TABLE BUS DECODE

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic [LANES-1:0] lane_hit;
    logic             row_hit;
    logic [3:1]       load_delay;
    logic [79:0]      table_select;

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign lane_hit[l] = tbl_valid_q[l] & (tbl_row_q[4*l +: 4] == 4'(r));
    end

    assign row_hit = |lane_hit;

    // Two lanes never address one row in the same cycle. Lane 0 is the
    // default so that a single-lane tile needs no select at all.
    always_comb begin
      table_select = tbl_data_q[79:0];
      for (int l = 1; l < LANES; l++) begin
        if (lane_hit[l]) begin
          table_select = tbl_data_q[80*l +: 80];
        end
      end
    end

    assign row_table[r] = table_select;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        load_delay <= '0;
      end else begin
        load_delay <= {load_delay[2:1], row_hit};
      end
    end

    assign shadow_load[r] = {load_delay, row_hit};
  end

  // COLUMNS

  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic [ROWS-1:1]       valid_pipe;       // bit s holds sideband stage s
    logic [ROWS-1:1]       swap_pipe;
    logic [ROWS-1:1]       first_pipe;
    logic [ROWS-1:1]       last_pipe;
    logic [ROWS-1:1][2:0]  slot_pipe;
    logic [ROWS-1:1][1:0]  plane_pipe;
    logic [ROWS-1:0]       swap_at;
    logic [7:0]            slot_decoded;
    logic [7:0]            read_select;
    logic [7:0]            acc_write;
    logic [7:0]            drain_write;
    logic [3:0]            plane_select;
    logic [ROWS-1:0][13:0] sum;              // sum[r] leaves PE row r, sign-extended

    // Sideband wavefront

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        valid_pipe <= '0;
        swap_pipe  <= '0;
        first_pipe <= '0;
        last_pipe  <= '0;
      end else begin
        valid_pipe <= {valid_pipe[ROWS-2:1], idx_valid_q};
        swap_pipe  <= {swap_pipe[ROWS-2:1], idx_swap_q};
        first_pipe <= {first_pipe[ROWS-2:1], idx_first_q};
        last_pipe  <= {last_pipe[ROWS-2:1], idx_last_q};
      end
    end

    always_ff @(posedge clk) begin
      slot_pipe  <= {slot_pipe[ROWS-2:1], idx_slot_q};
      plane_pipe <= {plane_pipe[ROWS-2:1], idx_plane_q};
    end

    assign swap_at = {swap_pipe, idx_swap_q};

    // Stage ROWS, decoded for the accumulator

    // Slot, first and last are decoded here, one cycle ahead of the
    // accumulator, so its read is a single AND-OR level and its clock gate
    // enables come straight from flops.
    assign slot_decoded = 8'b1 << slot_pipe[ROWS-1];

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        acc_write   <= '0;
        drain_write <= '0;
      end else begin
        acc_write   <= slot_decoded & {8{valid_pipe[ROWS-1] & ~last_pipe[ROWS-1]}};
        drain_write <= slot_decoded & {8{valid_pipe[ROWS-1] & last_pipe[ROWS-1]}};
      end
    end

    always_ff @(posedge clk) begin
      read_select  <= slot_decoded & {8{~first_pipe[ROWS-1]}};
      plane_select <= 4'b1 << plane_pipe[ROWS-1];
    end

    // PE rows

    for (genvar r = 0; r < ROWS; r++) begin : gen_pe
      // Row r reaches at most (r + 1) * 512 in magnitude, so its partial sum
      // is kept only as wide as that needs. Full-width sums in the first rows
      // would carry sign copies that synthesis merges as equal registers.
      localparam int SUM_BITS = 11 + int'(r >= 1) + int'(r >= 3) + int'(r >= 7);

      logic [3:0]          index;
      logic [SUM_BITS-1:0] sum_in;
      logic [SUM_BITS-1:0] sum_out;
      logic [79:0]         shadow_in;

      if (r == 0) begin : gen_first_row
        assign index  = idx_data_q[4*ROWS*c +: 4];
        assign sum_in = '0;
      end else begin : gen_later_row
        logic [3:0] index_delay [r];         // index_delay[d] is stage d + 1

        always_ff @(posedge clk) begin
          index_delay[0] <= idx_data_q[4*ROWS*c + 4*r +: 4];
          for (int d = 1; d < r; d++) begin
            index_delay[d] <= index_delay[d-1];
          end
        end

        assign index  = index_delay[r-1];
        assign sum_in = sum[r-1][SUM_BITS-1:0];
      end

      if (c == 0) begin : gen_from_bus
        assign shadow_in = row_table[r];
      end else begin : gen_from_left
        assign shadow_in = shadow_chain[c-1][r];
      end

      lut_pe #(
        .SUM_BITS (SUM_BITS)
      ) u_pe (
        .clk         (clk),
        .scan_en     (scan_en),
        .shadow_load (shadow_load[r][c]),
        .shadow_in   (shadow_in),
        .active_load (swap_at[r]),
        .index       (index),
        .sum_in      (sum_in),
        .shadow_out  (shadow_chain[c][r]),
        .sum_out     (sum_out)
      );

      assign sum[r] = 14'(signed'(sum_out));
    end

    // Accumulator

    lut_acc u_acc (
      .clk          (clk),
      .scan_en      (scan_en),
      .column_sum   (sum[ROWS-1]),
      .plane_select (plane_select),
      .read_select  (read_select),
      .acc_write    (acc_write),
      .drain_write  (drain_write),
      .drain_select (drain_pointer),
      .drain_out    (drain_out[c])
    );
  end

  // DRAIN OUTPUT

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drain_pointer <= 8'b1;
      drn_valid     <= 1'b0;
    end else begin
      drain_pointer <= drn_pop_q ? {drain_pointer[6:0], drain_pointer[7]} : drain_pointer;
      drn_valid     <= drn_pop_q;
    end
  end

  cg_icg u_drain_gate (
    .clk     (clk),
    .en      (drn_pop_q),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drn_data <= drain_out;
  end

endmodule
