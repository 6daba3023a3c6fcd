`timescale 1ns/1ps

module four_state_tile_tb;

  parameter  int  ROWS         = 10;
  localparam int  LANES        = (ROWS + 7) / 8;
  localparam real PERIOD       = 0.709;
  localparam int  RESET_CYCLES = 64;
  localparam int  IDLE_CYCLES  = 100;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;
  logic [LANES-1:0]    tbl_valid = '0;
  logic [4*LANES-1:0]  tbl_row = '0;
  logic [80*LANES-1:0] tbl_data = '0;
  logic [16*ROWS-1:0]  idx_data = '0;
  logic                idx_valid = 1'b0;
  logic                idx_swap = 1'b0;
  logic [2:0]          idx_slot = '0;
  logic [1:0]          idx_plane = '0;
  logic                idx_first = 1'b0;
  logic                idx_last = 1'b0;
  logic                drn_pop = 1'b0;
  logic                drn_valid;
  logic [95:0]         drn_data;

  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int valid_beats = 0;
  bit data_unknown = 1'b0;

  lut_tile dut (.*);

  initial $timeformat(-9, 3, " ns", 0);

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUT CHECK

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(drn_valid)) begin
        unknowns++;
        $error("drn_valid is %b at %0t", drn_valid, $realtime);
      end else if (drn_valid) begin
        valid_beats++;
      end
      if ($isunknown(drn_data)) begin
        data_unknown = 1'b1;
      end
    end
  end

  // STIMULUS

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    if (valid_beats != 0) begin
      $error("drn_valid rose %0d times without a pop", valid_beats);
    end

    drn_pop = 1'b1;
    @(negedge clk);
    drn_pop = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (valid_beats != 1) begin
      $error("one pop gave %0d cycles of drn_valid", valid_beats);
    end

    $display("four_state: %0d checks of drn_valid, %0d unknown, drn_data %s (no reset, not checked)",
             checks, unknowns, data_unknown ? "unknown after reset" : "known");
    if (unknowns == 0 && valid_beats == 1) begin
      $display("FOUR_STATE PASS");
    end else begin
      $error("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
