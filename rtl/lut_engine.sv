// Lookup matrix engine: eight tiles behind shared activation, index, result and APB ports.
module lut_engine #(
  localparam int ROWS  = lut_sizes::ROWS,
  localparam int LANES = (ROWS + 7) / 8
) (
  input  logic                clk,
  input  logic                apb_clk,
  input  logic                scan_clk,
  input  logic                rst_n,
  input  logic                apb_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic                act_valid,
  input  logic [63:0]         act_data,
  output logic                act_ready,
  input  logic                idx_valid,
  input  logic [128*ROWS-1:0] idx_data,
  output logic                idx_ready,
  output logic                res_valid,
  output logic [95:0]         res_data,
  input  logic                res_ready,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  input  logic [2:0]          apb_pprot,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr
);

  logic                core_clk;
  logic                apb_clock;
  logic                core_rst_n;
  logic                apb_reset_n;

  logic                access;
  logic [11:0]         access_addr;
  logic                access_write;
  logic [15:0]         access_wdata;
  logic [3:0]          access_strb;
  logic [31:0]         access_rdata;
  logic                access_error;

  logic                start;
  logic                job_done;
  logic [2:0]          cfg_planes;
  logic [15:0]         cfg_ksteps;
  logic [15:0]         cfg_blocks;

  logic [LANES-1:0]    lane_send;
  logic [4*LANES-1:0]  lane_row;
  logic [LANES-1:0]    lane_pop;
  logic [3*LANES-1:0]  lane_count;
  logic [72*LANES-1:0] lane_pairs;
  logic [LANES-1:0]    tbl_valid;
  logic [4*LANES-1:0]  tbl_row;
  logic [80*LANES-1:0] tbl_data;

  logic                idx_accept;
  logic                idx_fire;
  logic                tile_valid;
  logic                tile_swap;
  logic [2:0]          tile_slot;
  logic [1:0]          tile_plane;
  logic                tile_first;
  logic                tile_last;
  logic [7:0]          credit_return;

  logic [7:0]          drn_pop;
  logic [7:0]          drn_valid;
  logic [767:0]        drn_data;
  logic [8:0][7:0]     scan_chain;               // chain entry of each tile, then the exit

  // SIZE

  if (ROWS < 4 || ROWS > 10 || ROWS % 2 != 0) begin : g_rows_refused
    $error("ROWS %0d is not an even value from 4 to 10", ROWS);
  end

  // CLOCKS AND RESETS

  clk_mux u_core_clock_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  clk_mux u_apb_clock_mux (
    .clk_a   (apb_clk),
    .clk_b   (scan_clk),
    .sel     (test_mode),
    .clk_out (apb_clock)
  );

  rst_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  rst_sync u_apb_reset (
    .clk        (apb_clock),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_reset_n)
  );

  // CONFIGURATION

  cfg_cdc u_cfg_cdc (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .core_rst_n   (rst_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata[15:0]),
    .pstrb        (apb_pstrb),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  apb_regs u_apb_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .access     (access),
    .addr       (access_addr),
    .write      (access_write),
    .wdata      (access_wdata),
    .strb       (access_strb),
    .rdata      (access_rdata),
    .error      (access_error),
    .job_done   (job_done),
    .start      (start),
    .cfg_planes (cfg_planes),
    .cfg_ksteps (cfg_ksteps),
    .cfg_blocks (cfg_blocks)
  );

  // ACTIVATIONS AND TABLES

  act_ingress u_act_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .cfg_ksteps (cfg_ksteps),
    .cfg_blocks (cfg_blocks),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_ready  (act_ready),
    .lane_pop   (lane_pop),
    .lane_count (lane_count),
    .lane_pairs (lane_pairs)
  );

  table_builder u_table_builder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_send  (lane_send),
    .lane_row   (lane_row),
    .lane_pairs (lane_pairs),
    .tbl_valid  (tbl_valid),
    .tbl_row    (tbl_row),
    .tbl_data   (tbl_data)
  );

  // SEQUENCER

  seq_ctrl u_seq_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (start),
    .cfg_planes    (cfg_planes),
    .cfg_ksteps    (cfg_ksteps),
    .cfg_blocks    (cfg_blocks),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_accept    (idx_accept),
    .idx_fire      (idx_fire),
    .tile_valid    (tile_valid),
    .tile_swap     (tile_swap),
    .tile_slot     (tile_slot),
    .tile_plane    (tile_plane),
    .tile_first    (tile_first),
    .tile_last     (tile_last),
    .lane_count    (lane_count),
    .lane_send     (lane_send),
    .lane_row      (lane_row),
    .lane_pop      (lane_pop),
    .credit_return (credit_return)
  );

  // TILES

  assign scan_chain[0] = scan_in;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic                tile_rst_n;            // placed next to the tile
    logic [16*ROWS-1:0]  tile_idx_data;

    always_ff @(posedge core_clk) begin
      tile_rst_n <= core_rst_n;
    end

    idx_ingress u_idx (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .idx_valid (idx_valid),
      .idx_data  (idx_data[16*ROWS*t +: 16*ROWS]),
      .accept    (idx_accept),
      .fire      (idx_fire),
      .tile_data (tile_idx_data)
    );

    lut_tile u_tile (
      .clk       (core_clk),
      .rst_n     (tile_rst_n),
      .scan_en   (scan_en),
      .scan_in   (scan_chain[t]),
      .scan_out  (scan_chain[t+1]),
      .tbl_valid (tbl_valid),
      .tbl_row   (tbl_row),
      .tbl_data  (tbl_data),
      .idx_data  (tile_idx_data),
      .idx_valid (tile_valid),
      .idx_swap  (tile_swap),
      .idx_slot  (tile_slot),
      .idx_plane (tile_plane),
      .idx_first (tile_first),
      .idx_last  (tile_last),
      .drn_pop   (drn_pop[t]),
      .drn_valid (drn_valid[t]),
      .drn_data  (drn_data[96*t +: 96])
    );
  end

  assign scan_out = scan_chain[8];

  // DRAIN

  drain_collect u_drain_collect (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .cfg_blocks    (cfg_blocks),
    .final_valid   (tile_last),
    .final_slot    (tile_slot),
    .drn_pop       (drn_pop),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (credit_return),
    .job_done      (job_done)
  );

endmodule
