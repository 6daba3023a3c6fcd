`timescale 1ns / 10ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int NOISE_WORDS = 1;
  parameter int CYCLES = 1;

  localparam real PERIOD_NS = 10.0;  // scan_clk, 100 MHz

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;
  logic [NOISE_WORDS*32-1:0] noise = '0;
  logic [CHAINS-1:0] stimulus [CYCLES];

  scan_shift_dut dut (
    .shift_clock(shift_clock),
    .chain_in(chain_in),
    .chain_out(chain_out),
    .noise(noise)
  );

  string stimulus_file;
  string response_file;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb needs +stimulus=FILE and +response=FILE");
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    // Each cycle samples scan_out before the rising edge, then drives the next bit and fresh noise
    // on every other input, so a flop that takes its functional input in shift shows up
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      $fwrite(response, "%h\n", chain_out);
      chain_in = stimulus[cycle];
      for (int word = 0; word < NOISE_WORDS; word++)
        noise[32*word +: 32] = $urandom;
      #(PERIOD_NS / 4);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule
