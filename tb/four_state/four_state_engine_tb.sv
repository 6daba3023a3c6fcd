`timescale 1ns/1ps

module four_state_engine_tb;

  parameter  int  ROWS             = 10;
  localparam real CLK_PERIOD       = 0.709;
  localparam real APB_PERIOD       = 5.0;
  localparam real SCAN_PERIOD      = 10.0;
  localparam int  RESET_CYCLES     = 64;     // rst_n, clk cycles
  localparam int  RESET_APB_CYCLES = 8;      // rst_n, apb_clk cycles
  localparam int  APB_RESET_CYCLES = 4;      // apb_rst_n, apb_clk cycles
  localparam int  IDLE_CYCLES      = 200;
  localparam int  WAIT_LIMIT       = 32;     // apb_clk cycles for one transfer
  localparam logic [11:0] INFO     = 12'h014;
  localparam logic [31:0] INFO_VALUE = {8'd8, 8'd4, 8'(ROWS), 8'h01};

  logic          clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          act_valid = 1'b0;
  logic [63:0]   act_data = '0;
  logic          act_ready;
  logic          idx_valid = 1'b0;
  logic [16*ROWS*8-1:0] idx_data = '0;
  logic          idx_ready;
  logic          res_valid;
  logic [95:0]   res_data;
  logic          res_ready = 1'b1;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;
  int misbehaviours = 0;
  bit read_done = 1'b0;
  bit data_unknown = 1'b0;

  lut_engine dut (.*);

  initial $timeformat(-9, 3, " ns", 0);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // CORE CONTROL OUTPUTS

  // No job is started, so the ready outputs and res_valid must also stay low.
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({act_ready, idx_ready, res_valid})) begin
        unknowns++;
        $error("core outputs act_ready %b idx_ready %b res_valid %b at %0t",
               act_ready, idx_ready, res_valid, $realtime);
      end else if (act_ready || idx_ready || res_valid) begin
        misbehaviours++;
        $error("core output high without a job at %0t", $realtime);
      end
      if ($isunknown(res_data)) begin
        data_unknown = 1'b1;
      end
    end
  end

  // APB CONTROL OUTPUTS

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        $error("apb_pready %b apb_pslverr %b at %0t", apb_pready, apb_pslverr, $realtime);
      end else if (apb_pready && !(apb_psel && apb_penable)) begin
        misbehaviours++;
        $error("apb_pready high outside an access phase at %0t", $realtime);
      end
    end
  end

  // RESETS

  // Each reset is held low for exactly its minimum length, counted in edges
  // that sample it, and released on a falling edge of its clock.
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_checking = 1'b1;
  end

  // IDLE, THEN ONE READ OF INFO

  initial begin
    int waited;
    wait (core_checking && apb_checking);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Inputs change and outputs are sampled on falling edges, half a cycle
    // away from the rising edges at which the zero-delay cells switch.
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = INFO;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge apb_clk);
      waited++;
    end

    if (apb_pready !== 1'b1) begin
      misbehaviours++;
      $error("no apb_pready within %0d apb_clk cycles of the INFO read", WAIT_LIMIT);
    end else if ($isunknown(apb_prdata)) begin
      unknowns++;
      $error("apb_prdata %h after the INFO read", apb_prdata);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== INFO_VALUE) begin
      misbehaviours++;
      $error("INFO read gave %h with apb_pslverr %b, expected %h", apb_prdata, apb_pslverr, INFO_VALUE);
    end else begin
      read_done = 1'b1;
    end

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("four_state: %0d core and %0d APB checks, %0d unknown, %0d wrong, INFO read %s after %0d wait states, res_data %s (no reset, not checked)",
             core_checks, apb_checks, unknowns, misbehaviours, read_done ? "right" : "failed", waited,
             data_unknown ? "unknown after reset" : "known");
    if (unknowns == 0 && misbehaviours == 0 && read_done) begin
      $display("FOUR_STATE PASS");
    end else begin
      $error("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
