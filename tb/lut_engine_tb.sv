`timescale 1ps / 1ps

module lut_engine_tb;

  // SIZES
  parameter int ROWS = 10;                      // compared with INFO
  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam int SLOTS = 8;
  localparam int IDX_WIDTH = 16 * ROWS * TILES;
  localparam int ACT_PER_KSTEP = ROWS / 2;
  localparam int BLOCK_RESULTS = TILES * SLOTS;
  localparam int DRAIN_SPAN = (ROWS + 60 > BLOCK_RESULTS) ? ROWS + 60 : BLOCK_RESULTS;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PLANES = 12'h008;
  localparam logic [11:0] KSTEPS = 12'h00C;
  localparam logic [11:0] BLOCKS = 12'h010;
  localparam logic [11:0] INFO = 12'h014;
  localparam logic [31:0] INFO_VALUE = {8'd8, 8'd4, 8'(ROWS), 8'h01};

  // CLOCKS AND RESETS
  localparam int APB_PERIOD_PS = 5000;
  localparam int SCAN_PERIOD_PS = 10000;
  localparam int APB_FIRST_RISE_PS = 1913;
  localparam int EDGE_MARGIN_PS = 60;
  localparam int CORE_RESET_CLK_CYCLES = 64;    // minimum reset lengths
  localparam int CORE_RESET_APB_CYCLES = 8;
  localparam int APB_RESET_APB_CYCLES = 4;
  localparam int APB_TIMEOUT_CYCLES = 400;

  // PORTS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // In test mode scan_clk runs both trees, so the bench's clocks then drive
  // scan_clk and the functional clock pins stay low.
  wire clk_pin = clk & !test_mode;
  wire apb_clk_pin = apb_clk & !test_mode;
  wire scan_clk = clk & test_mode;

  logic act_valid = 1'b0;
  logic [63:0] act_data = '0;
  logic act_ready;
  logic idx_valid = 1'b0;
  logic [IDX_WIDTH-1:0] idx_data = '0;
  logic idx_ready;
  logic res_valid;
  logic [95:0] res_data;
  logic res_ready = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // The design takes ROWS from LUT_ROWS alone, and INFO shows a bench
  // built at another value.
  lut_engine dut (
    .clk         (clk_pin),
    .apb_clk     (apb_clk_pin),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_ready   (act_ready),
    .idx_valid   (idx_valid),
    .idx_data    (idx_data),
    .idx_ready   (idx_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RUN CONTROL
  string test_name = "";
  string case_folder = "tests/cases";
  string first_reset = "core";
  int unsigned seed = 1;
  real period_ns = 0.709;
  int clk_period_ps = 709;
  int clk_high_ps = 354;
  bit started = 1'b0;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // CLOCK GENERATION
  // The APB domain shares the core edges in test mode, set in one process so
  // that no bench process sees one clock a step ahead of the other.
  initial begin
    wait (started);
    forever begin
      #((clk_period_ps - clk_high_ps) * 1ps);
      clk = 1'b1;
      if (test_mode)
        apb_clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      if (test_mode)
        apb_clk = 1'b0;
    end
  end

  initial begin
    wait (started && !test_mode);
    #(APB_FIRST_RISE_PS * 1ps);
    forever begin
      apb_clk = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_clk = 1'b0;
      #((APB_PERIOD_PS / 2) * 1ps);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic bit near_edge(input longint time_ps);
    longint clk_phase;
    longint apb_phase;
    clk_phase = time_ps - (clk_period_ps - clk_high_ps);
    clk_phase = ((clk_phase % clk_period_ps) + clk_period_ps) % clk_period_ps;
    apb_phase = time_ps - APB_FIRST_RISE_PS;
    apb_phase = ((apb_phase % APB_PERIOD_PS) + APB_PERIOD_PS) % APB_PERIOD_PS;
    return clk_phase < EDGE_MARGIN_PS || clk_phase > clk_period_ps - EDGE_MARGIN_PS ||
           (!test_mode && (apb_phase < EDGE_MARGIN_PS || apb_phase > APB_PERIOD_PS - EDGE_MARGIN_PS));
  endfunction

  // Reset pins move only away from both clocks' rising edges, so that the
  // bench's synchronizer views below sample exactly what the design samples.
  task automatic to_safe_time();
    longint target;
    target = now_ps() + 1;
    while (near_edge(target))
      target += 7;
    #((target - now_ps()) * 1ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // RESET VIEWS
  // Two flops as in the design, and a third that marks the first edge out of reset
  logic [2:0] core_sync = 3'b111;
  logic [2:0] apb_sync = 3'b111;
  logic [2:0] apb_core_view = 3'b111;
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int apb_view_cycles = 0;
  bit core_known = 1'b0;
  bit apb_known = 1'b0;

  wire core_in_reset = !core_sync[1];
  wire core_ports_held = !core_sync[1] || !core_sync[2];
  wire apb_in_reset = !apb_sync[1];
  wire apb_ports_held = !apb_sync[1] || !apb_sync[2];
  wire apb_sees_core_reset = !apb_core_view[1];

  always @(posedge clk) begin
    core_sync <= {core_sync[1:0], rst_n};
    core_reset_cycles <= core_sync[0] ? 0 : core_reset_cycles + 1;
  end

  always @(posedge apb_clk) begin
    apb_sync <= {apb_sync[1:0], apb_rst_n};
    apb_core_view <= {apb_core_view[1:0], rst_n};
    apb_reset_cycles <= apb_sync[0] ? 0 : apb_reset_cycles + 1;
    apb_view_cycles <= apb_core_view[0] ? 0 : apb_view_cycles + 1;
  end

  // A pin is released once its synchronizer output has been low for the
  // minimum count, so that both the pin and the output meet the minimum.
  task automatic core_reset_pulse(input int extra_cycles = 0);
    to_safe_time();
    rst_n = 1'b0;
    wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES + extra_cycles &&
          apb_view_cycles >= CORE_RESET_APB_CYCLES);
    to_safe_time();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int extra_cycles = 0);
    to_safe_time();
    apb_rst_n = 1'b0;
    wait (apb_reset_cycles >= APB_RESET_APB_CYCLES + extra_cycles);
    to_safe_time();
    apb_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int skew_ps = 0);
    to_safe_time();
    if (skew_ps > 0) begin
      rst_n = 1'b0;
      #(skew_ps * 1ps);
      to_safe_time();
      apb_rst_n = 1'b0;
    end else if (skew_ps < 0) begin
      apb_rst_n = 1'b0;
      #(-skew_ps * 1ps);
      to_safe_time();
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    fork
      begin
        wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES &&
              apb_view_cycles >= CORE_RESET_APB_CYCLES);
        to_safe_time();
        rst_n = 1'b1;
      end
      begin
        wait (apb_reset_cycles >= APB_RESET_APB_CYCLES);
        to_safe_time();
        apb_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_out_of_reset();
    wait (!core_in_reset);
    @(posedge clk);
  endtask

  task automatic wait_apb_out_of_reset();
    wait (!apb_in_reset && !apb_sees_core_reset);
    @(posedge apb_clk);
  endtask

  // REFERENCE ARITHMETIC
  function automatic logic signed [9:0] table_entry(input logic [31:0] chunk, input logic [2:0] entry);
    logic signed [9:0] sum;
    logic signed [9:0] term;
    sum = {{2{chunk[7]}}, chunk[7:0]};
    for (int i = 1; i < 4; i++) begin
      term = {{2{chunk[8*i+7]}}, chunk[8*i +: 8]};
      sum = entry[i-1] ? sum - term : sum + term;
    end
    return sum;
  endfunction

  function automatic logic signed [10:0] pe_value(input logic signed [9:0] entry, input logic [3:0] index);
    logic [10:0] extended;
    extended = {entry[9], entry};
    return (extended ^ {11{index[3]}}) + {10'd0, index[3]};
  endfunction

  function automatic logic [3:0] index_from_signs(input logic [3:0] sigma);
    return {sigma[0], sigma[3] ^ sigma[0], sigma[2] ^ sigma[0], sigma[1] ^ sigma[0]};
  endfunction

  function automatic int signed_dot(input logic [31:0] chunk, input logic [3:0] sigma);
    int sum;
    sum = 0;
    for (int i = 0; i < 4; i++)
      sum += sigma[i] ? -int'($signed(chunk[8*i +: 8])) : int'($signed(chunk[8*i +: 8]));
    return sum;
  endfunction

  // A table lookup with its sign must give the four-term dot product for
  // every sign pattern; a miss here is a fault of the bench itself.
  task automatic check_reference();
    logic [31:0] chunk;
    logic [3:0] sigma;
    logic [3:0] index;
    logic signed [10:0] value;
    for (int n = 0; n < 256; n++) begin
      chunk = (n < 16) ? {4{8'h80}} : $urandom;
      sigma = 4'(n);
      index = index_from_signs(sigma);
      value = pe_value(table_entry(chunk, index[2:0]), index);
      if (int'(value) != signed_dot(chunk, sigma))
        fail($sformatf("reference lookup %0d differs from dot product %0d (chunk %h, signs %b)",
                       value, signed_dot(chunk, sigma), chunk, sigma));
    end
  endtask

  // SCOREBOARD
  typedef struct packed {
    logic [95:0] data;
    logic [15:0] job;
    logic [15:0] block;
    logic [7:0] beat;
  } result_t;

  typedef struct {
    int planes;
    int ksteps;
    int blocks;
    int number;
  } job_t;

  typedef enum int {ACT_UNIFORM, ACT_LAYER, ACT_EXTREME, ACT_ALTERNATING} act_kind_e;
  typedef enum int {IDX_UNIFORM, IDX_WEIGHTS, IDX_TOGGLE} idx_kind_e;

  logic [63:0] stage_act[$];
  logic [IDX_WIDTH-1:0] stage_idx[$];
  result_t pending_results[$];
  job_t pending_jobs[$];
  result_t expected[$];
  int jobs_built = 0;

  // Loops run over all PE positions of a beat at once (more than 64 steps)
  // on narrow data, because the simulator unrolls short constant loops and
  // each unrolled step would copy 1,280-bit arithmetic.
  localparam int POSITIONS = TILES * COLUMNS * ROWS;
  localparam int CELLS = TILES * COLUMNS;

  function automatic void unpack_beat(input logic [IDX_WIDTH-1:0] beat, output logic [3:0] nibbles [POSITIONS]);
    for (int p = 0; p < POSITIONS; p++)
      nibbles[p] = beat[4 * p +: 4];
  endfunction

  function automatic logic [IDX_WIDTH-1:0] pack_beat(input logic [3:0] nibbles [POSITIONS]);
    logic [IDX_WIDTH-1:0] beat;
    for (int p = 0; p < POSITIONS; p++)
      beat[4 * p +: 4] = nibbles[p];
    return beat;
  endfunction

  // Position p = ROWS * (COLUMNS * t + c) + r, the nibble order of idx_data
  function automatic void score_block(input int job, input int block, input int planes, input int ksteps);
    logic signed [23:0] acc [CELLS * SLOTS];
    logic signed [9:0] entries [ROWS * 8];
    logic signed [13:0] sums [CELLS];
    logic [3:0] nibbles [POSITIONS];
    logic [31:0] chunk;
    logic signed [10:0] term;
    logic signed [23:0] value;
    result_t result;
    int number;
    int slot;

    for (int k = 0; k < ksteps; k++) begin
      for (int q = 0; q < ROWS * 8; q++) begin
        number = ROWS * k + q / 8;
        chunk = stage_act[number / 2][32 * (number % 2) +: 32];
        entries[q] = table_entry(chunk, 3'(q % 8));
      end
      for (int n = 0; n < planes * SLOTS; n++) begin
        unpack_beat(stage_idx[k * planes * SLOTS + n], nibbles);
        for (int p = 0; p < POSITIONS; p++) begin
          if (p % ROWS == 0)
            sums[p / ROWS] = '0;
          term = pe_value(entries[8 * (p % ROWS) + int'(nibbles[p][2:0])], nibbles[p]);
          sums[p / ROWS] = sums[p / ROWS] + {{3{term[10]}}, term};
        end
        slot = n % SLOTS;
        for (int site = 0; site < CELLS; site++) begin
          value = {{10{sums[site][13]}}, sums[site]} <<< (n / SLOTS);
          if (k == 0 && n < SLOTS)
            acc[site * SLOTS + slot] = value;
          else
            acc[site * SLOTS + slot] = acc[site * SLOTS + slot] + value;
        end
      end
    end

    // Beat (t, j) carries column c in bits 24c+23:24c
    for (int beat = 0; beat < BLOCK_RESULTS; beat++) begin
      for (int c = 0; c < COLUMNS; c++)
        result.data[24 * c +: 24] = acc[((beat / SLOTS) * COLUMNS + c) * SLOTS + beat % SLOTS];
      result.job = 16'(job);
      result.block = 16'(block);
      result.beat = 8'(beat);
      pending_results.push_back(result);
    end
  endfunction

  // STIMULUS
  logic [63:0] act_queue[$];
  logic [IDX_WIDTH-1:0] idx_queue[$];

  function automatic logic [7:0] draw_activation(input act_kind_e kind);
    int value;
    if (kind == ACT_LAYER)
      value = int'($urandom_range(24)) + int'($urandom_range(24)) - 24;
    else if (kind == ACT_EXTREME)
      value = chance(50) ? -128 : 127;
    else
      value = int'($urandom_range(255)) - 128;
    return 8'(value);
  endfunction

  // a0 outweighs a1 to a3 together, so all eight entries take its sign
  function automatic logic [31:0] draw_signed_chunk(input bit negative);
    int magnitude;
    int bound;
    logic [31:0] chunk;
    magnitude = pick(64, 127);
    bound = (magnitude - 1) / 3;
    chunk[7:0] = 8'(negative ? -magnitude : magnitude);
    for (int i = 1; i < 4; i++)
      chunk[8 * i +: 8] = 8'(pick(-bound, bound));
    return chunk;
  endfunction

  // Sign of chunk (k, r), alternating by row and by K-step
  int signed_ksteps = 0;                        // K-steps staged before this block

  function automatic bit chunk_negative(input int number);
    return (signed_ksteps + number / ROWS + number % ROWS) % 2 == 1;
  endfunction

  function automatic logic [IDX_WIDTH-1:0] random_idx_beat();
    logic [IDX_WIDTH-1:0] beat;
    for (int w = 0; w < IDX_WIDTH / 32; w++)
      beat[32 * w +: 32] = $urandom;
    return beat;
  endfunction

  function automatic void stage_random_block(input int planes, input int ksteps, input act_kind_e act_kind,
                                             input idx_kind_e idx_kind);
    logic [63:0] act_beat;
    logic [3:0] weights [4];
    logic [3:0] sigma;
    logic [3:0] plane_nibbles [4][POSITIONS];
    logic [IDX_WIDTH-1:0] beats [4 * SLOTS];
    logic [IDX_WIDTH-1:0] base;

    stage_act.delete();
    stage_idx.delete();
    for (int m = 0; m < ksteps * ACT_PER_KSTEP; m++) begin
      if (act_kind == ACT_ALTERNATING) begin
        act_beat[31:0] = draw_signed_chunk(chunk_negative(2 * m));
        act_beat[63:32] = draw_signed_chunk(chunk_negative(2 * m + 1));
      end else begin
        for (int i = 0; i < 8; i++)
          act_beat[8 * i +: 8] = draw_activation(act_kind);
      end
      stage_act.push_back(act_beat);
    end
    if (act_kind == ACT_ALTERNATING)
      signed_ksteps += ksteps;

    // Every beat inverts the one before, from a random beat at the start of
    // each K-step, so every PE index changes on every beat.
    if (idx_kind == IDX_TOGGLE) begin
      for (int k = 0; k < ksteps; k++) begin
        base = random_idx_beat();
        for (int n = 0; n < SLOTS * planes; n++)
          stage_idx.push_back(n % 2 == 1 ? ~base : base);
      end
      return;
    end

    if (idx_kind == IDX_UNIFORM) begin
      for (int n = 0; n < SLOTS * ksteps * planes; n++)
        stage_idx.push_back(random_idx_beat());
      return;
    end

    // Weights of B bits per channel and activation, one sign plane per bit
    for (int k = 0; k < ksteps; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int p = 0; p < POSITIONS; p++) begin
          for (int i = 0; i < 4; i++)
            weights[i] = 4'($urandom_range((1 << planes) - 1));
          for (int b = 0; b < planes; b++) begin
            sigma = {weights[3][b], weights[2][b], weights[1][b], weights[0][b]};
            plane_nibbles[b][p] = index_from_signs(sigma);
          end
        end
        for (int b = 0; b < planes; b++)
          beats[b * SLOTS + j] = pack_beat(plane_nibbles[b]);
      end
      for (int n = 0; n < planes * SLOTS; n++)
        stage_idx.push_back(beats[n]);
    end
  endfunction

  // Case files written by the model hold the configuration (B, K, N, ROWS),
  // the beats in port order and the model's results.
  logic [31:0] case_cfg [4];
  logic [63:0] case_act [256];
  logic [IDX_WIDTH-1:0] case_idx [1024];
  logic [95:0] case_res [1024];

  function automatic bit load_case(input string name, output int planes, output int ksteps, output int blocks);
    string stem;
    stem = {case_folder, "/", name};
    $readmemh({stem, "_cfg.memh"}, case_cfg);
    planes = int'(case_cfg[0]);
    ksteps = int'(case_cfg[1]);
    blocks = int'(case_cfg[2]);
    if (case_cfg[3] != ROWS) begin
      fail($sformatf("case %s was written for ROWS %0d, the bench has ROWS %0d", name, case_cfg[3], ROWS));
      return 1'b0;
    end
    if (planes < 1 || planes > 4 || ksteps < 1 || blocks < 1 || blocks * ksteps * ACT_PER_KSTEP > 256 ||
        blocks * ksteps * planes * SLOTS > 1024 || blocks * BLOCK_RESULTS > 1024) begin
      fail($sformatf("case %s: B %0d K %0d N %0d is beyond the bench's case buffers", name, planes, ksteps, blocks));
      return 1'b0;
    end
    $readmemh({stem, "_act.memh"}, case_act, 0, blocks * ksteps * ACT_PER_KSTEP - 1);
    $readmemh({stem, "_idx.memh"}, case_idx, 0, blocks * ksteps * planes * SLOTS - 1);
    $readmemh({stem, "_res.memh"}, case_res, 0, blocks * BLOCK_RESULTS - 1);
    return 1'b1;
  endfunction

  function automatic void stage_case_block(input int planes, input int ksteps, input int block);
    int act_count;
    int idx_count;
    act_count = ksteps * ACT_PER_KSTEP;
    idx_count = ksteps * planes * SLOTS;
    stage_act.delete();
    stage_idx.delete();
    for (int m = 0; m < act_count; m++)
      stage_act.push_back(case_act[block * act_count + m]);
    for (int m = 0; m < idx_count; m++)
      stage_idx.push_back(case_idx[block * idx_count + m]);
  endfunction

  // JOB BUILDER
  // Tests hand their job requests to this one process, for the same reason
  // as the APB master.
  bit build_pending = 1'b0;
  string build_case = "";
  int build_planes;
  int build_ksteps;
  int build_blocks;
  act_kind_e build_act_kind;
  idx_kind_e build_idx_kind;

  initial begin : job_builder
    job_t job;
    int first;
    forever begin
      wait (build_pending);
      if (build_case == "" || load_case(build_case, build_planes, build_ksteps, build_blocks)) begin
        for (int n = 0; n < build_blocks; n++) begin
          if (build_case == "")
            stage_random_block(build_planes, build_ksteps, build_act_kind, build_idx_kind);
          else
            stage_case_block(build_planes, build_ksteps, n);
          first = pending_results.size();
          score_block(jobs_built, n, build_planes, build_ksteps);
          foreach (stage_act[m])
            act_queue.push_back(stage_act[m]);
          foreach (stage_idx[m])
            idx_queue.push_back(stage_idx[m]);
          if (build_case != "")
            for (int m = 0; m < BLOCK_RESULTS; m++)
              if (pending_results[first + m].data !== case_res[n * BLOCK_RESULTS + m])
                fail($sformatf("case %s block %0d beat %0d: model file %h, bench reference %h", build_case, n, m,
                               case_res[n * BLOCK_RESULTS + m], pending_results[first + m].data));
        end
        job.planes = build_planes;
        job.ksteps = build_ksteps;
        job.blocks = build_blocks;
        job.number = jobs_built;
        pending_jobs.push_back(job);
        jobs_built++;
      end
      build_pending = 1'b0;
    end
  end

  task automatic build_job(input int planes, input int ksteps, input int blocks,
                           input act_kind_e act_kind, input idx_kind_e idx_kind);
    wait (!build_pending);
    build_case = "";
    build_planes = planes;
    build_ksteps = ksteps;
    build_blocks = blocks;
    build_act_kind = act_kind;
    build_idx_kind = idx_kind;
    build_pending = 1'b1;
    wait (!build_pending);
  endtask

  task automatic build_case_job(input string name);
    wait (!build_pending);
    build_case = name;
    build_pending = 1'b1;
    wait (!build_pending);
    $display("case %s: B %0d K %0d N %0d", name, build_planes, build_ksteps, build_blocks);
  endtask

  // JOB STATE
  bit job_open = 1'b0;
  bit open_request = 1'b0;
  bit abandon_request = 1'b0;
  job_t open_job_info;
  int job_act_total = 0;
  int job_idx_total = 0;
  int job_act_seen = 0;
  int job_idx_seen = 0;
  int jobs_done = 0;
  int results_checked = 0;
  int results_accepted = 0;
  longint idx_first_cycle = 0;
  longint idx_last_cycle = 0;
  longint idx_first_ps = 0;
  longint idx_last_ps = 0;
  longint result_cycles[$];
  bit check_index_flow = 1'b0;
  int cfg_planes = 1;
  int cfg_ksteps = 1;
  int cfg_blocks = 1;

  // SOURCES AND SINK
  int act_valid_pct = 100;
  int act_pause_pct = 0;
  int act_pause_max = 1;
  bit act_fill = 1'b0;
  bit act_hold = 1'b0;
  int idx_valid_pct = 100;
  bit idx_fill = 1'b0;
  bit idx_hold = 1'b0;
  bit flush_request = 1'b0;
  int res_ready_pct = 100;
  bit res_after_valid = 1'b0;                  // ready only in answer to a seen res_valid
  int res_stop_at[$];
  int res_stop_length[$];

  bit act_offered = 1'b0;
  int act_pause = 0;
  bit idx_offered = 1'b0;
  int res_stop = 0;
  bit drivers_seeded = 1'b0;

  // Processes that drive the design are always blocks, so that their
  // nonblocking assignments stay nonblocking in every simulator.
  always @(posedge clk) begin
    if (!drivers_seeded) begin
      void'($urandom(seed * 7 + 1));
      drivers_seeded = 1'b1;
    end
  end

  // Filler beats keep valid high outside a job; the monitor fails any that is taken
  always @(posedge clk) begin : activation_source
    if (act_valid && act_ready && act_offered) begin
      void'(act_queue.pop_front());
      act_offered = 1'b0;
      if (chance(act_pause_pct))
        act_pause = pick(1, act_pause_max);
    end
    if (core_in_reset || flush_request) begin
      act_queue.delete();
      act_offered = 1'b0;
    end

    // A beat on offer stays until taken
    if (!act_offered) begin
      if (act_pause > 0)
        act_pause--;
      if (act_pause == 0 && !act_hold && act_queue.size() > 0 && chance(act_valid_pct)) begin
        act_valid <= 1'b1;
        act_data <= act_queue[0];
        act_offered = 1'b1;
      end else begin
        act_valid <= act_fill && act_queue.size() == 0 && !act_hold;
        act_data <= {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin : index_source
    if (idx_valid && idx_ready && idx_offered) begin
      void'(idx_queue.pop_front());
      idx_offered = 1'b0;
    end
    if (core_in_reset || flush_request) begin
      idx_queue.delete();
      idx_offered = 1'b0;
    end

    if (!idx_offered) begin
      if (!idx_hold && idx_queue.size() > 0 && chance(idx_valid_pct)) begin
        idx_valid <= 1'b1;
        idx_data <= idx_queue[0];
        idx_offered = 1'b1;
      end else begin
        idx_valid <= idx_fill && idx_queue.size() == 0 && !idx_hold;
        idx_data <= random_idx_beat();
      end
    end
  end

  always @(posedge clk) begin : result_sink
    if (res_valid === 1'b1 && res_ready)
      results_accepted++;
    if (res_stop_at.size() > 0 && results_accepted >= res_stop_at[0]) begin
      void'(res_stop_at.pop_front());
      res_stop = res_stop_length.pop_front();
    end
    if (res_stop > 0) begin
      res_stop--;
      res_ready <= 1'b0;
    end else if (res_after_valid) begin
      res_ready <= res_valid === 1'b1 && !res_ready && chance(res_ready_pct);
    end else begin
      res_ready <= chance(res_ready_pct);
    end
  end

  // CORE PORT MONITOR
  initial begin : core_monitor
    result_t want;
    int act_before;
    wait (started);
    forever begin
      @(posedge clk);

      if (core_in_reset) begin
        core_known = 1'b1;
        expected.delete();
        pending_results.delete();
        pending_jobs.delete();
        job_open = 1'b0;
        jobs_done = 0;
        cfg_planes = 1;
        cfg_ksteps = 1;
        cfg_blocks = 1;
        continue;
      end
      if (!core_known)
        continue;
      if ($isunknown({act_ready, idx_ready, res_valid}))
        fail($sformatf("unknown core handshake output: act_ready %b idx_ready %b res_valid %b",
                       act_ready, idx_ready, res_valid));

      // Activation beats
      act_before = job_act_seen;
      if (act_valid && act_ready) begin
        if (!job_open)
          fail("activation beat taken outside a job");
        else if (job_act_seen >= job_act_total)
          fail($sformatf("activation beat taken beyond the job's %0d", job_act_total));
        job_act_seen++;
      end

      // Index beats, none before the first K-step's activations are in
      if (idx_valid && idx_ready) begin
        if (!job_open)
          fail("index beat taken outside a job");
        else if (job_idx_seen >= job_idx_total)
          fail($sformatf("index beat taken beyond the job's %0d", job_idx_total));
        else if (act_before < ACT_PER_KSTEP)
          fail($sformatf("index beat taken with only %0d activation beats of the job taken before it", act_before));
        if (job_idx_seen == 0) begin
          idx_first_cycle = cycle;
          idx_first_ps = now_ps();
        end
        idx_last_cycle = cycle;
        idx_last_ps = now_ps();
        job_idx_seen++;
      end

      // Result beats, in order, each against the reference
      if (res_valid === 1'b1 && !job_open)
        fail("res_valid high outside a job");
      if (res_valid && res_ready) begin
        if ($isunknown(res_data))
          fail($sformatf("unknown bits in result beat %h", res_data));
        if (expected.size() == 0) begin
          fail($sformatf("result beat %h with no result expected", res_data));
        end else begin
          want = expected.pop_front();
          if (res_data !== want.data)
            fail($sformatf("job %0d block %0d tile %0d slot %0d: result %h, expected %h",
                           want.job, want.block, want.beat / SLOTS, want.beat % SLOTS, res_data, want.data));
          results_checked++;
          result_cycles.push_back(cycle);
        end
      end

      // Job bookkeeping
      if (job_open && expected.size() == 0 && job_act_seen == job_act_total && job_idx_seen == job_idx_total) begin
        job_open = 1'b0;
        jobs_done++;
      end
      if (abandon_request) begin
        job_open = 1'b0;
        expected.delete();
        abandon_request = 1'b0;
      end
      if (open_request) begin
        job_open = 1'b1;
        job_act_total = open_job_info.blocks * open_job_info.ksteps * ACT_PER_KSTEP;
        job_idx_total = open_job_info.blocks * open_job_info.ksteps * open_job_info.planes * SLOTS;
        job_act_seen = 0;
        job_idx_seen = 0;
        result_cycles.delete();
        open_request = 1'b0;
      end
    end
  end

  // APB PORT MONITOR
  initial begin : apb_monitor
    wait (started);
    forever begin
      @(posedge apb_clk);
      if (apb_in_reset) begin
        apb_known = 1'b1;
        continue;
      end
      if (apb_known && $isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (apb_known && apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr is unknown at the end of a transfer");
    end
  end

  // PORT ASSERTIONS
  // No transfer from the second edge after a reset pin falls to the second
  // edge after it rises
  assert property (@(posedge clk) core_ports_held |-> act_ready === 1'b0 && idx_ready === 1'b0 && res_valid === 1'b0)
    else fail($sformatf("core port handshake output high in reset: act_ready %b idx_ready %b res_valid %b",
                        act_ready, idx_ready, res_valid));

  assert property (@(posedge apb_clk) apb_ports_held |-> apb_pready === 1'b0)
    else fail("apb_pready is not low while the APB side is in reset");

  // A result on offer stays, unchanged, until taken or until the core reset acts.
  // Nothing is judged before the first core reset, since a netlist starts
  // from random register states.
  assert property (@(posedge clk) disable iff (!core_known || core_ports_held)
                   res_valid === 1'b1 && res_ready === 1'b0 |=> res_valid === 1'b1 && $stable(res_data))
    else fail("result beat withdrawn or changed before it was taken");

  // Inside a job that needs no drain hold, idx_ready stays high while both sources are valid
  assert property (@(posedge clk) disable iff (!check_index_flow)
                   job_open && job_idx_seen > 0 && job_idx_seen < job_idx_total && idx_valid && act_valid |-> idx_ready)
    else fail($sformatf("idx_ready low after %0d of %0d index beats with both sources valid",
                        job_idx_seen, job_idx_total));

  // APB MASTER
  // One process drives every transfer, one edge at a time, from a queue of
  // requests. Tests only queue requests and collect results, which keeps the
  // simulator from copying the transfer code into every caller.
  typedef struct packed {
    logic write;
    logic unannounced;
    logic after_release;
    logic [31:0] start_edge;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
  } apb_request_t;

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_e;

  apb_request_t apb_requests[$];
  apb_request_t apb_current;
  logic [31:0] apb_result_rdata[$];
  bit apb_result_slverr[$];
  apb_phase_e apb_phase = APB_IDLE;
  bit apb_must_fail = 1'b0;
  int apb_waits = 0;
  int apb_last_waits = 0;
  int apb_idle_pct = 50;
  int apb_edges = 0;

  always @(posedge apb_clk)
    apb_edges <= apb_edges + 1;

  // A request with a start edge is launched at that APB edge, counted from
  // the first; its setup phase is then sampled at the edge after.
  // A request marked after_release has its setup phase sampled at the first
  // edge at which a normal outcome is required after either reset.
  function automatic bit apb_may_start();
    if (apb_requests.size() == 0)
      return 1'b0;
    if (apb_requests[0].after_release)
      return apb_sync[0] && apb_core_view[1];
    if (apb_requests[0].start_edge != 0)
      return apb_edges + 1 >= int'(apb_requests[0].start_edge);
    return !chance(apb_idle_pct);
  endfunction

  // Start a queued transfer at this edge, or leave the bus idle
  function automatic void apb_launch();
    if (apb_may_start()) begin
      apb_current = apb_requests.pop_front();
      apb_psel <= 1'b1;
      apb_penable <= apb_current.unannounced;
      apb_pwrite <= apb_current.write;
      apb_paddr <= apb_current.addr;
      apb_pwdata <= apb_current.write ? apb_current.wdata : $urandom;
      apb_pstrb <= apb_current.write ? apb_current.strb : 4'($urandom);
      apb_pprot <= 3'($urandom);
      apb_must_fail = 1'b0;
      apb_waits = 0;
      apb_phase = apb_current.unannounced ? APB_ACCESS : APB_SETUP;
    end else begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'($urandom);
      apb_paddr <= 12'($urandom);
      apb_pwdata <= $urandom;
      apb_pstrb <= 4'($urandom);
      apb_pprot <= 3'($urandom);
      apb_phase = APB_IDLE;
    end
  endfunction

  // Edges are counted from the first APB edge that samples a reset pin low
  // (c1 for apb_rst_n, g1 for rst_n) or high again (d1, h1). A transfer must
  // end in PSLVERR when its setup phase is sampled from c1+2 to d1 or from
  // g1+3 to h1, or when the APB side is in reset while it is pending.
  always @(posedge apb_clk) begin : apb_master
    case (apb_phase)
      APB_SETUP: begin
        apb_must_fail = (apb_sync[1:0] == 2'b00) || (apb_core_view == 3'b000);
        apb_penable <= 1'b1;
        apb_phase = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (!apb_in_reset && apb_pready === 1'b1) begin
          if (apb_must_fail && apb_pslverr !== 1'b1)
            fail($sformatf("APB transfer to %h ended without PSLVERR across a reset", apb_current.addr));
          apb_result_rdata.push_back(apb_prdata);
          apb_result_slverr.push_back(apb_pslverr === 1'b1);
          apb_last_waits = apb_waits;
          apb_launch();
        end else begin
          if (apb_in_reset)
            apb_must_fail = 1'b1;
          apb_waits++;
          if (apb_waits > APB_TIMEOUT_CYCLES) begin
            fail($sformatf("APB transfer to %h not completed after %0d cycles", apb_current.addr, apb_waits));
            apb_result_rdata.push_back('x);
            apb_result_slverr.push_back(1'b0);
            apb_launch();
          end
        end
      end
      default: apb_launch();
    endcase
  end

  task automatic apb_queue(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input logic [3:0] strb, input bit unannounced = 1'b0, input bit after_release = 1'b0,
                           input int start_edge = 0);
    apb_request_t request;
    request.write = write;
    request.unannounced = unannounced;
    request.after_release = after_release;
    request.start_edge = 32'(start_edge);
    request.addr = addr;
    request.wdata = wdata;
    request.strb = strb;
    apb_requests.push_back(request);
  endtask

  task automatic apb_collect(output logic [31:0] rdata, output bit slverr);
    wait (apb_result_rdata.size() > 0);
    rdata = apb_result_rdata.pop_front();
    slverr = apb_result_slverr.pop_front();
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                              input bit unannounced = 1'b0, input bit after_release = 1'b0);
    apb_queue(write, addr, wdata, strb, unannounced, after_release);
    apb_collect(rdata, slverr);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0,
                           input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1'b1, addr, wdata, strb, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("write %h to %h strobe %b: PSLVERR %b, expected %b", wdata, addr, strb, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
    apb_transfer(1'b0, addr, '0, 4'h0, rdata, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    apb_read(addr, rdata, slverr);
    if (slverr)
      fail($sformatf("read of %h ended with PSLVERR", addr));
    else if (rdata !== value)
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic apb_expect_error(input logic [11:0] addr);
    logic [31:0] rdata;
    bit slverr;
    apb_read(addr, rdata, slverr);
    if (!slverr)
      fail($sformatf("read of %h completed without PSLVERR", addr));
  endtask

  function automatic logic [31:0] status_word(input int done, input bit busy);
    return {16'(done), 15'd0, busy};
  endfunction

  task automatic expect_idle_status();
    apb_expect(STATUS, status_word(jobs_done, 1'b0));
  endtask

  task automatic expect_config();
    apb_expect(PLANES, 32'(cfg_planes));
    apb_expect(KSTEPS, 32'(cfg_ksteps));
    apb_expect(BLOCKS, 32'(cfg_blocks));
  endtask

  task automatic expect_reset_values();
    apb_expect(CTRL, 32'd0);
    expect_idle_status();
    expect_config();
    apb_expect(INFO, INFO_VALUE);
  endtask

  // JOBS
  task automatic configure(input int planes, input int ksteps, input int blocks);
    apb_write(PLANES, 32'(planes));
    cfg_planes = planes;
    apb_write(KSTEPS, 32'(ksteps));
    cfg_ksteps = ksteps;
    apb_write(BLOCKS, 32'(blocks));
    cfg_blocks = blocks;
  endtask

  task automatic open_job(input job_t job);
    open_job_info = job;
    repeat (job.blocks * BLOCK_RESULTS)
      expected.push_back(pending_results.pop_front());
    open_request = 1'b1;
    wait (!open_request);
  endtask

  task automatic abandon_job();
    abandon_request = 1'b1;
    flush_request = 1'b1;
    wait (!abandon_request);
    @(posedge clk);
    @(posedge clk);
    flush_request = 1'b0;
    pending_results.delete();
    pending_jobs.delete();
  endtask

  function automatic longint job_cycle_limit(input job_t job);
    return longint'(job.blocks) * (SLOTS * job.ksteps * job.planes + DRAIN_SPAN + BLOCK_RESULTS) * 20 + 4000;
  endfunction

  task automatic launch_job();
    job_t job;
    job = pending_jobs.pop_front();
    configure(job.planes, job.ksteps, job.blocks);
    wait_cycles(pick(0, 12));
    open_job(job);
    apb_write(CTRL, 32'd1);
  endtask

  task automatic wait_job_done(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (job_open && cycle < deadline)
      @(posedge clk);
    if (job_open)
      fail($sformatf("job %0d not complete after %0d cycles: %0d of %0d activation, %0d of %0d index beats, %0d results missing",
                     open_job_info.number, limit, job_act_seen, job_act_total, job_idx_seen, job_idx_total,
                     expected.size()));
  endtask

  task automatic finish_job();
    wait_job_done(job_cycle_limit(open_job_info));
    expect_idle_status();
  endtask

  task automatic run_job(input int planes, input int ksteps, input int blocks,
                         input act_kind_e act_kind = ACT_UNIFORM, input idx_kind_e idx_kind = IDX_UNIFORM);
    build_job(planes, ksteps, blocks, act_kind, idx_kind);
    launch_job();
    finish_job();
  endtask

  function automatic int index_span();
    return int'(idx_last_cycle - idx_first_cycle + 1);
  endfunction

  // With every source valid and the sink ready from START on, each block's
  // results come on consecutive edges and blocks start a fixed period apart.
  function automatic void check_result_timing(input int planes, input int ksteps, input int blocks);
    int period;
    period = (SLOTS * ksteps * planes > DRAIN_SPAN) ? SLOTS * ksteps * planes : DRAIN_SPAN;
    if (result_cycles.size() != blocks * BLOCK_RESULTS) begin
      fail($sformatf("%0d result beats timed, %0d expected", result_cycles.size(), blocks * BLOCK_RESULTS));
      return;
    end
    for (int n = 0; n < blocks * BLOCK_RESULTS; n++) begin
      if (n % BLOCK_RESULTS != 0 && result_cycles[n] != result_cycles[n - 1] + 1)
        fail($sformatf("K %0d B %0d: result beat %0d of block %0d taken %0d cycles after the one before",
                       ksteps, planes, n % BLOCK_RESULTS, n / BLOCK_RESULTS, result_cycles[n] - result_cycles[n - 1]));
      if (n >= BLOCK_RESULTS && n % BLOCK_RESULTS == 0 && result_cycles[n] != result_cycles[n - BLOCK_RESULTS] + period)
        fail($sformatf("K %0d B %0d: block %0d starts %0d cycles after the block before, expected %0d",
                       ksteps, planes, n / BLOCK_RESULTS, result_cycles[n] - result_cycles[n - BLOCK_RESULTS], period));
    end
  endfunction

  function automatic int drain_stall(input int planes, input int ksteps);
    return (DRAIN_SPAN > SLOTS * ksteps * planes) ? DRAIN_SPAN - SLOTS * ksteps * planes : 0;
  endfunction

  // POWER-UP
  task automatic power_up(input bit minimum = 1'b0);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    if (minimum) begin
      fork
        begin
          wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES && apb_view_cycles >= CORE_RESET_APB_CYCLES);
          to_safe_time();
          rst_n = 1'b1;
        end
        begin
          wait (apb_reset_cycles >= APB_RESET_APB_CYCLES);
          to_safe_time();
          apb_rst_n = 1'b1;
        end
      join
    end else begin
      wait_cycles(80);
      to_safe_time();
      apb_rst_n = 1'b1;
      wait_cycles(pick(1, 10));
      to_safe_time();
      rst_n = 1'b1;
    end
    wait_apb_out_of_reset();
    wait_core_out_of_reset();
  endtask

  // One reset after the other, or both low with rst_n released first. The
  // reset that waits is held inactive from time zero, so the logic behind it
  // starts from its power-up state.
  task automatic power_up_in_order(input string first);
    case (first)
      "core": begin
        apb_rst_n = 1'b1;
        core_reset_pulse();
        wait_core_out_of_reset();
        wait_cycles(pick(1, 20));
        apb_reset_pulse();
      end
      "apb": begin
        rst_n = 1'b1;
        apb_reset_pulse();
        wait (!apb_in_reset);
        wait_apb_cycles(pick(1, 4));
        core_reset_pulse();
      end
      "both": begin
        wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES && apb_view_cycles >= CORE_RESET_APB_CYCLES);
        to_safe_time();
        rst_n = 1'b1;
        wait_core_out_of_reset();
        wait_cycles(pick(1, 20));
        to_safe_time();
        apb_rst_n = 1'b1;
      end
      default: fail($sformatf("unknown +first_reset=%s, expected core, apb or both", first));
    endcase
    wait_apb_out_of_reset();
    wait_core_out_of_reset();
  endtask

  task automatic check_info();
    logic [31:0] rdata;
    bit slverr;
    apb_read(INFO, rdata, slverr);
    if (slverr || rdata !== INFO_VALUE)
      fail($sformatf("INFO reads %h (PSLVERR %b), the bench expects %h for ROWS %0d", rdata, slverr, INFO_VALUE, ROWS));
  endtask

  // Time window of the index stream, for power averaging
  function automatic void report_window();
    $display("FIGURE index_start_ns %0d", idx_first_ps / 1000);
    $display("FIGURE index_end_ns %0d", (idx_last_ps + 999) / 1000);
  endfunction

  // TEST: SUSTAINED
  task automatic test_sustained();
    int percent;
    watchdog_cycles = 20000;
    act_fill = 1'b1;
    idx_fill = 1'b1;
    check_index_flow = 1'b1;
    run_job(2, 8, 6, ACT_LAYER, IDX_WEIGHTS);
    check_result_timing(2, 8, 6);
    percent = 100 * job_idx_seen / index_span();
    $display("FIGURE throughput_pct %0d", percent);
    report_window();
  endtask

  // Every entry of a chunk must take the sign of its a0, and that sign must
  // change from row to row and from each K-step to the next, across blocks too.
  function automatic void check_sign_pattern(input int ksteps, input int blocks);
    int count;
    logic [31:0] chunk;
    logic [31:0] previous;
    logic signed [9:0] entry;
    count = blocks * ksteps * ROWS;
    if (act_queue.size() != count / 2) begin
      fail($sformatf("%0d activation beats queued for the sign check, %0d expected", act_queue.size(), count / 2));
      return;
    end
    for (int number = 0; number < count; number++) begin
      chunk = act_queue[number / 2][32 * (number % 2) +: 32];
      if (($signed(chunk[7:0]) > -64 && $signed(chunk[7:0]) < 64) || chunk[7:0] == 8'h80)
        fail($sformatf("chunk %0d: a0 %0d is outside 64 to 127 in magnitude", number, $signed(chunk[7:0])));
      for (int e = 0; e < 8; e++) begin
        entry = table_entry(chunk, 3'(e));
        if (entry == 0 || entry[9] != chunk[7])
          fail($sformatf("chunk %0d entry %0d is %0d, a0 is %0d", number, e, entry, $signed(chunk[7:0])));
      end
      if (number % ROWS != 0) begin
        previous = act_queue[(number - 1) / 2][32 * ((number - 1) % 2) +: 32];
        if (previous[7] == chunk[7])
          fail($sformatf("chunk %0d has the sign of the row above", number));
      end
      if (number >= ROWS) begin
        previous = act_queue[(number - ROWS) / 2][32 * ((number - ROWS) % 2) +: 32];
        if (previous[7] == chunk[7])
          fail($sformatf("chunk %0d has the sign of its row in the K-step before", number));
      end
    end
  endfunction

  // TEST: VIRUS
  task automatic test_virus();
    int percent;
    watchdog_cycles = 20000;
    act_fill = 1'b1;
    idx_fill = 1'b1;
    check_index_flow = 1'b1;
    build_job(1, 16, 16, ACT_ALTERNATING, IDX_TOGGLE);
    check_sign_pattern(16, 16);
    launch_job();
    finish_job();
    check_result_timing(1, 16, 16);
    percent = 100 * job_idx_seen / index_span();
    $display("FIGURE throughput_pct %0d", percent);
    report_window();
  endtask

  // TEST: PLANES
  task automatic test_planes();
    int order [8];
    int swap_with;
    int keep;
    watchdog_cycles = 40000;
    act_fill = 1'b1;
    idx_fill = 1'b1;
    res_ready_pct = 90;
    for (int n = 0; n < 8; n++)
      order[n] = n % 4 + 1;
    for (int n = 7; n > 4; n--) begin
      swap_with = pick(4, n);
      keep = order[n];
      order[n] = order[swap_with];
      order[swap_with] = keep;
    end

    // The next job's beats wait at the ports while the current job runs
    build_job(order[0], pick(1, 4), pick(1, 3), ACT_UNIFORM, IDX_UNIFORM);
    for (int n = 0; n < 8; n++) begin
      launch_job();
      if (n < 7)
        build_job(order[n + 1], pick(1, 4), pick(1, 3), ACT_UNIFORM, IDX_UNIFORM);
      finish_job();
    end
    run_job(1, 1, 1);
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    watchdog_cycles = 60000;
    for (int n = 0; n < 7; n++) begin
      act_valid_pct = (n == 0) ? 10 : pick(20, 90);
      idx_valid_pct = (n == 1) ? 10 : pick(20, 90);
      res_ready_pct = (n == 2) ? 10 : pick(20, 90);
      run_job(pick(1, 4), pick(1, 5), pick(1, 3));
    end

    // A sink that waits for res_valid before it raises res_ready
    act_valid_pct = 100;
    idx_valid_pct = 100;
    res_ready_pct = 60;
    res_after_valid = 1'b1;
    run_job(2, 3, 2);
    res_after_valid = 1'b0;
  endtask

  // TEST: LATE ACTIVATIONS
  task automatic test_late_act();
    watchdog_cycles = 40000;
    idx_fill = 1'b1;
    act_pause_pct = 30;
    act_pause_max = 60;
    for (int n = 0; n < 4; n++)
      run_job(pick(1, 4), pick(2, 6), pick(2, 3));

    // Activations held back from the start of a job
    act_pause_pct = 0;
    act_hold = 1'b1;
    build_job(2, 3, 2, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    wait_cycles(pick(100, 200));
    act_hold = 1'b0;
    finish_job();
  endtask

  // TEST: EXTREMES
  task automatic test_extremes();
    string case_names [5] = '{"r1_b1_n1", "r1_b1", "r1_b4", "r1_pos_b1", "rand_b2"};
    watchdog_cycles = 30000;
    act_fill = 1'b1;
    idx_fill = 1'b1;
    foreach (case_names[n]) begin
      build_case_job(case_names[n]);
      if (pending_jobs.size() == 0)
        continue;
      launch_job();
      finish_job();
    end

    // Saturated activations with random signs at every plane count
    for (int b = 1; b <= 4; b++)
      run_job(b, 2, 1, ACT_EXTREME, IDX_WEIGHTS);
  endtask

  // TEST: DRAIN BACK-PRESSURE
  task automatic test_drain_stall();
    int shapes [3][2] = '{'{8, 1}, '{4, 2}, '{2, 4}};
    int rates [4][2] = '{'{4, 2}, '{3, 3}, '{9, 1}, '{5, 2}};
    int offsets [6] = '{61, 62, 63, 64, 65, 60};
    int lengths [3] = '{1, 3, 20};
    int blocks;
    int bound;
    watchdog_cycles = 40000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    // Result port held near block ends
    for (int s = 0; s < 3; s++) begin
      blocks = 6;
      build_job(shapes[s][1], shapes[s][0], blocks, ACT_UNIFORM, IDX_UNIFORM);
      for (int n = 0; n < blocks - 1; n++) begin
        res_stop_at.push_back(results_accepted + BLOCK_RESULTS * n + offsets[(n + s) % 6]);
        res_stop_length.push_back(lengths[(n + s) % 3]);
      end
      launch_job();
      finish_job();
      res_stop_at.delete();
      res_stop_length.delete();
    end

    // Throughput at and above the overlap threshold
    for (int s = 0; s < 4; s++) begin
      blocks = 4;
      check_index_flow = rates[s][0] * rates[s][1] * SLOTS >= DRAIN_SPAN;
      run_job(rates[s][1], rates[s][0], blocks);
      check_result_timing(rates[s][1], rates[s][0], blocks);
      bound = blocks * SLOTS * rates[s][0] * rates[s][1] + (blocks - 1) * drain_stall(rates[s][1], rates[s][0]);
      $display("drain_stall K %0d B %0d: %0d index beats over %0d cycles, bound %0d",
               rates[s][0], rates[s][1], job_idx_seen, index_span(), bound);
      if (index_span() > bound)
        fail($sformatf("K %0d B %0d: index beats took %0d cycles, bound %0d",
                       rates[s][0], rates[s][1], index_span(), bound));
    end
    check_index_flow = 1'b0;

    // A block count past eight bits, at the shortest block
    run_job(1, 1, 130);
    check_result_timing(1, 1, 130);

    // A lost credit of the last block shows only as a stall of the next job
    run_job(1, 1, 1);
  endtask

  // TEST: APB
  task automatic test_apb();
    logic [31:0] rdata;
    bit slverr;
    bit busy_seen;
    job_t job;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h800, 12'hFFC,
                                   12'h001, 12'h006, 12'h00B, 12'h017};
    logic [3:0] partial [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    int prior;
    watchdog_cycles = 60000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    // Reset values and INFO
    expect_reset_values();

    // Legal values, unused bits set
    for (int b = 1; b <= 4; b++) begin
      apb_write(PLANES, 32'(b));
      cfg_planes = b;
      apb_expect(PLANES, 32'(b));
    end
    apb_write(PLANES, 32'hFFFF_FFFA);
    cfg_planes = 2;
    apb_expect(PLANES, 32'd2);
    for (int n = 0; n < 4; n++) begin
      cfg_ksteps = pick(1, 65535);
      apb_write(KSTEPS, {16'($urandom), 16'(cfg_ksteps)});
      apb_expect(KSTEPS, 32'(cfg_ksteps));
    end
    apb_write(KSTEPS, 32'h0000_FFFF);
    cfg_ksteps = 65535;
    apb_expect(KSTEPS, 32'h0000_FFFF);
    apb_write(BLOCKS, 32'hA5A5_0001);
    cfg_blocks = 1;
    apb_expect(BLOCKS, 32'd1);
    apb_write(BLOCKS, 32'h0000_FFFF);
    cfg_blocks = 65535;
    apb_expect(BLOCKS, 32'h0000_FFFF);
    apb_write(BLOCKS, 32'h0000_0003);
    cfg_blocks = 3;

    // Unmapped addresses
    foreach (unmapped[n]) begin
      apb_expect_error(unmapped[n]);
      apb_write(unmapped[n], $urandom, 1'b1);
    end
    expect_config();

    // Read-only registers
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(INFO, 32'h0000_0000, 1'b1);
    apb_expect(INFO, INFO_VALUE);
    expect_idle_status();

    // Partial strobes
    foreach (partial[n]) begin
      apb_write(PLANES, 32'd4, 1'b1, partial[n]);
      apb_write(KSTEPS, 32'd7, 1'b1, partial[n]);
      apb_write(BLOCKS, 32'd9, 1'b1, partial[n]);
      apb_write(CTRL, 32'd1, 1'b1, partial[n]);
    end
    expect_config();
    expect_idle_status();

    // Illegal values
    apb_write(PLANES, 32'd0, 1'b1);
    apb_write(PLANES, 32'd5, 1'b1);
    apb_write(PLANES, 32'd6, 1'b1);
    apb_write(PLANES, 32'd7, 1'b1);
    apb_write(PLANES, 32'hFFFF_FFF8, 1'b1);
    apb_write(KSTEPS, 32'd0, 1'b1);
    apb_write(KSTEPS, 32'hFFFF_0000, 1'b1);
    apb_write(BLOCKS, 32'd0, 1'b1);
    apb_write(BLOCKS, 32'h0001_0000, 1'b1);
    expect_config();

    // START cleared and CTRL read
    apb_write(CTRL, 32'd0);
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'd0);
    wait_cycles(60);
    expect_idle_status();

    // Access phase without a setup phase
    apb_transfer(1'b1, PLANES, 32'd3, 4'hF, rdata, slverr, 1'b1);
    if (!slverr)
      fail("access phase without setup phase completed without PSLVERR");
    apb_transfer(1'b0, INFO, 32'd0, 4'h0, rdata, slverr, 1'b1);
    if (!slverr)
      fail("read access phase without setup phase completed without PSLVERR");
    expect_config();

    // Busy job: configuration and START refused
    idx_hold = 1'b1;
    build_job(2, 3, 2, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    prior = jobs_done;
    apb_expect(STATUS, status_word(prior, 1'b1));
    apb_write(PLANES, 32'd1, 1'b1);
    apb_write(KSTEPS, 32'd5, 1'b1);
    apb_write(BLOCKS, 32'd1, 1'b1);
    apb_write(PLANES, 32'd0, 1'b1);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_write(CTRL, 32'd0);
    apb_write(KSTEPS, 32'd4, 1'b1, 4'h3);
    apb_expect(CTRL, 32'd0);
    apb_expect(INFO, INFO_VALUE);
    expect_config();
    apb_expect(STATUS, status_word(prior, 1'b1));
    idx_hold = 1'b0;
    finish_job();
    if (jobs_done != prior + 1)
      fail($sformatf("%0d jobs completed after one START", jobs_done - prior));
    wait_cycles(300);
    expect_idle_status();
    expect_config();

    // JOBS_DONE counts every job
    for (int n = 0; n < 3; n++) begin
      prior = jobs_done;
      run_job(1, 1, 1);
      if (jobs_done != prior + 1)
        fail("job count did not advance by one");
    end

    // START twice back to back: the second meets a busy engine
    idx_hold = 1'b1;
    build_job(1, 2, 1, ACT_UNIFORM, IDX_UNIFORM);
    job = pending_jobs.pop_front();
    configure(job.planes, job.ksteps, job.blocks);
    open_job(job);
    prior = jobs_done;
    apb_queue(1'b1, CTRL, 32'd1, 4'hF);
    apb_queue(1'b1, CTRL, 32'd1, 4'hF);
    apb_collect(rdata, slverr);
    if (slverr)
      fail("first of two START writes ended with PSLVERR");
    apb_collect(rdata, slverr);
    if (!slverr)
      fail("second of two START writes completed without PSLVERR");
    idx_hold = 1'b0;

    // STATUS around the end of a job: old count with BUSY, or new count without
    busy_seen = 1'b0;
    forever begin
      apb_read(STATUS, rdata, slverr);
      if (slverr || (rdata !== status_word(prior, 1'b1) && rdata !== status_word(prior + 1, 1'b0)))
        fail($sformatf("STATUS %h while the job ends, expected %h or %h", rdata, status_word(prior, 1'b1),
                       status_word(prior + 1, 1'b0)));
      if (rdata[0] !== 1'b1)
        break;
      busy_seen = 1'b1;
    end
    if (!busy_seen)
      fail("no STATUS read saw the job busy");
    wait_job_done(job_cycle_limit(job));
    if (jobs_done != prior + 1)
      fail("two START writes ran more than one job");
    expect_idle_status();

    // An unannounced START is refused and never performed
    apb_transfer(1'b1, CTRL, 32'd1, 4'hF, rdata, slverr, 1'b1);
    if (!slverr)
      fail("START in an access phase without setup phase completed without PSLVERR");
    wait_cycles(100);
    expect_idle_status();

    // Back-to-back transfers
    apb_idle_pct = 0;
    for (int n = 0; n < 8; n++)
      apb_queue(1'b0, (n % 2 == 0) ? INFO : KSTEPS, '0, 4'h0);
    apb_queue(1'b1, BLOCKS, 32'd5, 4'hF);
    apb_queue(1'b0, BLOCKS, '0, 4'h0);
    apb_queue(1'b1, PLANES, 32'd0, 4'hF);
    apb_queue(1'b0, PLANES, '0, 4'h0);
    for (int n = 0; n < 12; n++) begin
      apb_collect(rdata, slverr);
      if (n < 8 && (slverr || rdata !== ((n % 2 == 0) ? INFO_VALUE : 32'(cfg_ksteps))))
        fail($sformatf("back-to-back read %0d gave %h, PSLVERR %b", n, rdata, slverr));
      if (n == 8 && slverr)
        fail("back-to-back write of BLOCKS ended with PSLVERR");
      if (n == 9 && (slverr || rdata !== 32'd5))
        fail($sformatf("back-to-back read of BLOCKS gave %h", rdata));
      if (n == 10 && !slverr)
        fail("back-to-back write of PLANES 0 completed without PSLVERR");
      if (n == 11 && (slverr || rdata !== 32'(cfg_planes)))
        fail($sformatf("back-to-back read of PLANES gave %h", rdata));
    end
    cfg_blocks = 5;
    apb_idle_pct = 50;
    expect_config();
  endtask

  // TEST: CORE RESET
  task automatic reset_core_once(input int wait_for_beats, input int wait_for_results);
    logic [31:0] rdata;
    bit slverr;
    build_job(2, 4, 3, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    while (job_idx_seen < wait_for_beats || results_checked < wait_for_results) begin
      @(posedge clk);
      if (!job_open)
        break;
    end
    fork
      core_reset_pulse();
      begin
        wait (apb_sees_core_reset);
        apb_idle_pct = 0;
        apb_read(STATUS, rdata, slverr);
        apb_idle_pct = 50;
        if (!slverr)
          fail("STATUS read completed without PSLVERR while the core was in reset");
      end
    join
    wait_core_out_of_reset();
    wait_apb_out_of_reset();
    expect_reset_values();
  endtask

  task automatic test_reset_core();
    int length;
    int offset;
    int value;
    int initial_results;
    watchdog_cycles = 160000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    // Mid-traffic: while streaming, while draining with stalls
    reset_core_once(pick(20, 120), 0);
    run_job(1, 3, 2);
    res_ready_pct = 50;
    initial_results = results_checked;
    reset_core_once(0, initial_results + pick(5, 60));
    res_ready_pct = 100;
    run_job(3, 2, 1);

    // Idle with every source valid, writes refused during the reset
    wait_cycles(pick(5, 30));
    fork
      core_reset_pulse(200);
      begin
        wait (apb_sees_core_reset);
        apb_write(KSTEPS, 32'd6, 1'b1);
        apb_write(CTRL, 32'd1, 1'b1);
        apb_expect_error(INFO);
      end
    join
    wait_core_out_of_reset();
    wait_apb_out_of_reset();
    expect_reset_values();

    // Length of an undisturbed transfer
    apb_write(KSTEPS, 32'd9);
    cfg_ksteps = 9;
    length = apb_last_waits * 8 + 16;

    // Reset across every phase of a transfer; a START in every third
    for (offset = 0; offset <= length; offset += 2) begin
      if (offset % 3 == 0) begin
        build_job(1, 1, 2, ACT_UNIFORM, IDX_UNIFORM);
        configure(1, 1, 2);
        open_job(pending_jobs.pop_front());
      end
      apb_idle_pct = 0;
      fork
        begin
          if (offset % 3 == 0)
            apb_write_any(CTRL, 32'd1);
          else
            apb_write_any(KSTEPS, 32'd5);
        end
        begin
          @(posedge apb_clk);
          wait_cycles(offset);
          core_reset_pulse();
        end
      join
      apb_idle_pct = 50;
      wait_core_out_of_reset();
      wait_apb_out_of_reset();
      if (job_open || expected.size() != 0)
        fail("job bookkeeping survived a core reset");
      expect_idle_status();
      apb_expect(KSTEPS, 32'd1);

      // An access in the first APB cycle after the pin rises, or in the
      // first cycle in which it must end normally
      core_reset_pulse();
      if (offset % 4 == 0) begin
        apb_idle_pct = 0;
        first_access_after_release(BLOCKS, 32'(pick(2, 9)));
      end else begin
        value = pick(2, 9);
        apb_write_released(BLOCKS, 32'(value));
        cfg_blocks = value;
      end
      apb_idle_pct = 50;
      wait_core_out_of_reset();
      wait_apb_out_of_reset();
      expect_config();
    end

    // Setup phase sampled on each edge around the release
    for (offset = -3; offset <= 4; offset++)
      sampled_around_release(1'b1, offset);
    expect_reset_values();

    // Reset under a transfer that waits on a running job
    reset_under_transfers();

    // Streams restart at a job boundary
    run_job(2, 5, 2);
    run_job(4, 1, 1);
    apb_expect(STATUS, status_word(2, 1'b0));
  endtask

  // CORE RESET UNDER A PENDING TRANSFER
  // A job of LONG_KSTEPS cannot end within the run, so BUSY stays 1 until the
  // core reset. The transfer must end with PSLVERR or with the answer that
  // the core gave before its reset, wherever the reset falls.
  localparam logic [15:0] LONG_KSTEPS = 16'h7B52;

  typedef enum int {PENDING_KSTEPS, PENDING_STATUS, PENDING_BLOCKS} pending_kind_e;

  typedef struct {
    int resets;
    int refused;
    int answered;
    longint last_refused;
    longint first_answered;
  } pending_tally_t;

  pending_tally_t pending_tally [3];

  function automatic string pending_name(input pending_kind_e kind);
    case (kind)
      PENDING_KSTEPS: return "read of KSTEPS";
      PENDING_STATUS: return "read of STATUS";
      default: return "write of 7 to BLOCKS";
    endcase
  endfunction

  task automatic reset_under_transfer(input pending_kind_e kind, input int offset_ps);
    logic [31:0] rdata;
    logic [31:0] answer;
    bit slverr;
    int setup_edge;
    longint setup_ps;
    longint fall_ps;
    string situation;
    job_t job;
    logic [11:0] addresses [4] = '{KSTEPS, BLOCKS, PLANES, STATUS};
    logic [31:0] values [4] = '{32'd1, 32'd1, 32'd1, 32'd0};

    // A finished job first, so that STATUS has a count to keep
    res_ready_pct = 100;
    if (kind == PENDING_STATUS) begin
      build_job(1, 1, 1, ACT_UNIFORM, IDX_UNIFORM);
      job = pending_jobs.pop_front();
      open_job(job);
      apb_write(CTRL, 32'd1);
      wait_job_done(job_cycle_limit(job));
    end
    answer = (kind == PENDING_STATUS) ? status_word(jobs_done, 1'b1) : 32'(LONG_KSTEPS);

    res_ready_pct = 0;
    apb_write(KSTEPS, 32'(LONG_KSTEPS));
    apb_write(CTRL, 32'd1);

    // Launched at the edge after next, so the setup phase is sampled at setup_edge
    @(posedge apb_clk);
    #1;
    setup_edge = apb_edges + 3;
    if (kind == PENDING_BLOCKS)
      apb_queue(1'b1, BLOCKS, 32'd7, 4'hF, 1'b0, 1'b0, setup_edge - 1);
    else
      apb_queue(1'b0, (kind == PENDING_STATUS) ? STATUS : KSTEPS, '0, 4'h0, 1'b0, 1'b0, setup_edge - 1);
    fork
      apb_collect(rdata, slverr);
      begin
        wait (apb_edges == setup_edge);
        setup_ps = now_ps();
        #(offset_ps * 1ps);
        to_safe_time();
        fall_ps = now_ps() - setup_ps;
        rst_n = 1'b0;
        wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES && apb_view_cycles >= CORE_RESET_APB_CYCLES);
        to_safe_time();
        rst_n = 1'b1;
      end
    join

    situation = $sformatf("rst_n fell %0d ps after the setup phase of a %s during a job", fall_ps, pending_name(kind));
    pending_tally[kind].resets++;
    if (slverr) begin
      pending_tally[kind].refused++;
      pending_tally[kind].last_refused = fall_ps;
    end else if (kind != PENDING_BLOCKS && rdata === answer) begin
      if (pending_tally[kind].answered++ == 0)
        pending_tally[kind].first_answered = fall_ps;
    end else begin
      fail($sformatf("%s: ended with %h and no PSLVERR, expected PSLVERR%s", situation, rdata,
                     (kind == PENDING_BLOCKS) ? "" : $sformatf(" or %h", answer)));
    end

    wait_core_out_of_reset();
    wait_apb_out_of_reset();
    foreach (addresses[n]) begin
      apb_read(addresses[n], rdata, slverr);
      if (slverr || rdata !== values[n])
        fail($sformatf("%s: %h read %h (PSLVERR %b) after the reset, expected %h", situation, addresses[n], rdata,
                       slverr, values[n]));
    end
  endtask

  // Every 2.5 ns from the setup phase to past the answer, and every 250 ps
  // around the third APB edge after it, which first samples the acknowledge.
  task automatic reset_under_transfers();
    int offsets [$];
    for (int offset = 0; offset <= 27500; offset += 2500)
      offsets.push_back(offset);
    for (int offset = 13500; offset <= 17500; offset += 250)
      if (offset % 2500 != 0)
        offsets.push_back(offset);
    offsets.sort();

    act_fill = 1'b0;
    idx_fill = 1'b0;
    apb_idle_pct = 0;
    foreach (offsets[n])
      for (int kind = 0; kind < 3; kind++)
        reset_under_transfer(pending_kind_e'(kind), offsets[n]);
    foreach (pending_tally[kind])
      $display("core reset under a %s: %0d resets, %0d ended with PSLVERR (the last at %0d ps), %0d with the core's answer%s",
               pending_name(pending_kind_e'(kind)), pending_tally[kind].resets, pending_tally[kind].refused,
               pending_tally[kind].last_refused, pending_tally[kind].answered,
               (pending_tally[kind].answered > 0) ? $sformatf(" (the first at %0d ps)", pending_tally[kind].first_answered) : "");
    act_fill = 1'b1;
    idx_fill = 1'b1;
    res_ready_pct = 100;
    apb_idle_pct = 50;
  endtask

  // Setup phase sampled at the edge `offset` after the first APB edge that
  // samples the released pin (h1 for rst_n, d1 for apb_rst_n); the reset is
  // held for at least its minimum before the pin is released.
  task automatic sampled_around_release(input bit core, input int offset);
    logic [31:0] rdata;
    bit slverr;
    int edge_now;
    to_safe_time();
    if (core)
      rst_n = 1'b0;
    else
      apb_rst_n = 1'b0;
    if (core)
      wait (core_reset_cycles >= CORE_RESET_CLK_CYCLES && apb_view_cycles >= CORE_RESET_APB_CYCLES);
    else
      wait (apb_reset_cycles >= APB_RESET_APB_CYCLES);
    @(posedge apb_clk);
    #1;
    edge_now = apb_edges;
    apb_queue(1'b0, STATUS, '0, 4'h0, 1'b0, 1'b0, edge_now + 4 + offset);
    wait (apb_edges == edge_now + 4);
    to_safe_time();
    if (core)
      rst_n = 1'b1;
    else
      apb_rst_n = 1'b1;
    apb_collect(rdata, slverr);
    if (offset >= (core ? 3 : 2) && slverr)
      fail($sformatf("STATUS read sampled %0d APB edges after the %s release ended with PSLVERR",
                     offset, core ? "rst_n" : "apb_rst_n"));
    wait_core_out_of_reset();
    wait_apb_out_of_reset();
  endtask

  // Write either way; its outcome is read back and judged by the caller
  task automatic apb_write_any(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1'b1, addr, wdata, 4'hF, rdata, slverr);
  endtask

  task automatic apb_write_released(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1'b1, addr, wdata, 4'hF, rdata, slverr, 1'b0, 1'b1);
    if (slverr)
      fail($sformatf("write %h to %h in the first cycle out of reset ended with PSLVERR", wdata, addr));
  endtask

  // A write issued in the first APB cycle after a reset pin rises either
  // fails with no effect or completes with its effect.
  task automatic first_access_after_release(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_transfer(1'b1, addr, wdata, 4'hF, rdata, slverr);
    wait_apb_out_of_reset();
    if (!slverr) begin
      apb_expect(addr, wdata);
      if (addr == BLOCKS)
        cfg_blocks = int'(wdata);
      if (addr == KSTEPS)
        cfg_ksteps = int'(wdata);
    end
    expect_config();
  endtask

  // TEST: APB RESET
  task automatic test_reset_apb();
    int value;
    logic [31:0] rdata;
    bit slverr;
    int prior;
    int length;
    bit started_job;
    watchdog_cycles = 90000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    // Mid-traffic, with a read held across the reset
    build_job(2, 8, 3, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    prior = jobs_done;
    wait_cycles(pick(50, 150));
    apb_reset_pulse();
    wait_apb_out_of_reset();
    wait_cycles(pick(50, 150));
    fork
      apb_expect_any(STATUS);
      begin
        wait_apb_cycles(pick(1, 2));
        apb_reset_pulse(pick(0, 4));
      end
    join
    finish_job();
    if (jobs_done != prior + 1)
      fail("the core job did not complete across APB resets");

    // Length of an undisturbed START
    build_job(1, 1, 1, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    length = apb_last_waits * 8 + 16;
    finish_job();

    // Reset across every phase of a START
    for (int offset = 0; offset <= length; offset += 3) begin
      prior = jobs_done;
      build_job(1, 1, 1, ACT_UNIFORM, IDX_UNIFORM);
      configure(1, 1, 1);
      open_job(pending_jobs.pop_front());
      apb_idle_pct = 0;
      fork
        apb_write_any(CTRL, 32'd1);
        begin
          @(posedge apb_clk);
          wait_cycles(offset);
          apb_reset_pulse();
        end
      join
      apb_idle_pct = 50;
      wait_apb_out_of_reset();
      apb_read(STATUS, rdata, slverr);
      if (slverr)
        fail("STATUS read after an APB reset ended with PSLVERR");
      started_job = rdata[0] || rdata[31:16] != 16'(prior);
      if (started_job) begin
        finish_job();
        if (jobs_done != prior + 1)
          fail("a START crossing an APB reset ran more than one job");
      end else begin
        wait_cycles(200);
        if (job_act_seen != 0 || job_idx_seen != 0)
          fail("beats taken for a START that did not take effect");
        abandon_job();
        expect_idle_status();
      end

      // An access in the first APB cycle after the pin rises, which meets
      // the slave still in reset, or in the first cycle in which it must
      // end normally
      apb_reset_pulse();
      if (offset % 2 == 0) begin
        apb_idle_pct = 0;
        first_access_after_release(KSTEPS, 32'(pick(2, 9)));
        apb_idle_pct = 50;
      end else begin
        value = pick(2, 9);
        apb_write_released(BLOCKS, 32'(value));
        cfg_blocks = value;
        apb_expect(BLOCKS, 32'(value));
      end
    end
    expect_config();

    // Setup phase sampled on each edge around the release
    for (int offset = -3; offset <= 4; offset++)
      sampled_around_release(1'b0, offset);
    expect_config();
    run_job(2, 2, 2);
  endtask

  // TEST: BOTH RESETS
  task automatic test_reset_both();
    int length;
    int kind;
    int skew;
    watchdog_cycles = 90000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    expect_reset_values();
    run_job(1, 2, 1);

    apb_write(KSTEPS, 32'd3);
    cfg_ksteps = 3;
    length = apb_last_waits * 8 + 16;

    // Every cycle of a transfer, from a random traffic state
    for (int offset = 0; offset <= length; offset++) begin
      act_valid_pct = pick(30, 100);
      idx_valid_pct = pick(30, 100);
      res_ready_pct = pick(30, 100);
      // A START only where a job has been opened for it, since a job that
      // ended early would otherwise start on filler beats
      kind = (offset % 4 == 0) ? pick(1, 2) : pick(0, 2);
      if (offset % 4 == 0) begin
        build_job(pick(1, 4), pick(1, 3), pick(1, 2), ACT_UNIFORM, IDX_UNIFORM);
        launch_job();
        wait_cycles(pick(0, 150));
      end else if (kind == 0) begin
        build_job(1, 2, 1, ACT_UNIFORM, IDX_UNIFORM);
        configure(1, 2, 1);
        open_job(pending_jobs.pop_front());
      end
      skew = chance(25) ? pick(-3000, 3000) : 0;
      apb_idle_pct = 0;
      fork
        begin
          case (kind)
            0: apb_write_any(CTRL, 32'd1);
            1: apb_write_any(PLANES, 32'd4);
            default: apb_expect_any(STATUS);
          endcase
        end
        begin
          @(posedge apb_clk);
          wait_cycles(offset);
          both_reset_pulse(skew);
        end
      join
      apb_idle_pct = 50;
      wait_core_out_of_reset();
      wait_apb_out_of_reset();
      if (job_open || expected.size() != 0)
        fail("job bookkeeping survived a core reset");
      act_valid_pct = 100;
      idx_valid_pct = 100;
      res_ready_pct = 100;
      expect_reset_values();
      if (offset % 5 == 0)
        run_job(pick(1, 4), pick(1, 3), 1);
    end
    run_job(2, 3, 2);
  endtask

  task automatic apb_expect_any(input logic [11:0] addr);
    logic [31:0] rdata;
    bit slverr;
    apb_read(addr, rdata, slverr);
  endtask

  // TEST: RESET ORDER
  // After both resets in the order of +first_reset, from whatever state the
  // logic came up in, the engine must hold its reset state until a START.
  bit watch_ready = 1'b0;
  int ready_high_cycles = 0;

  always @(posedge clk)
    if (watch_ready && (act_ready !== 1'b0 || idx_ready !== 1'b0))
      ready_high_cycles++;

  task automatic expect_ready_low(input int cycles);
    ready_high_cycles = 0;
    watch_ready = 1'b1;
    wait_cycles(cycles);
    watch_ready = 1'b0;
    if (ready_high_cycles != 0)
      fail($sformatf("act_ready or idx_ready high in %0d of %0d core cycles after both resets, with no START",
                     ready_high_cycles, cycles));
  endtask

  task automatic test_reset_order();
    watchdog_cycles = 20000;
    expect_ready_low(100);
    expect_reset_values();
    expect_ready_low(100);
    expect_reset_values();

    run_job(2, 3, 2);
    apb_expect(STATUS, status_word(1, 1'b0));
  endtask

  // TEST: SCAN CLOCK
  // Test mode with scan_en low: both domains run on scan_clk alone, with
  // clk and apb_clk held low from power-up.
  task automatic test_scan_clock();
    watchdog_cycles = 8000;
    act_fill = 1'b1;
    idx_fill = 1'b1;

    expect_reset_values();
    run_job(2, 5, 2);
    check_result_timing(2, 5, 2);
    apb_expect(STATUS, status_word(1, 1'b0));

    // Core reset in mid-job, then a job with the sink stalling
    build_job(1, 3, 2, ACT_UNIFORM, IDX_UNIFORM);
    launch_job();
    wait_cycles(pick(20, 80));
    core_reset_pulse();
    wait_core_out_of_reset();
    wait_apb_out_of_reset();
    expect_reset_values();
    res_ready_pct = 50;
    run_job(4, 1, 1);
    apb_expect(STATUS, status_word(1, 1'b0));
  endtask

  // WATCHDOG
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    test_mode = test_name == "scan_clock";
    clk_period_ps = test_mode ? SCAN_PERIOD_PS : int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0d ps ROWS %0d", test_name, seed, clk_period_ps, ROWS);
    $display("ROWS %0d: INFO %h, %0d activation beats per K-step, %0d-bit index beat, drain span %0d cycles",
             ROWS, INFO_VALUE, ACT_PER_KSTEP, IDX_WIDTH, DRAIN_SPAN);
    started = 1'b1;

    check_reference();
    if (test_name == "reset_order") begin
      void'($value$plusargs("first_reset=%s", first_reset));
      power_up_in_order(first_reset);
    end else begin
      power_up(test_name == "reset_both");
    end
    check_info();

    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "planes": test_planes();
      "stalls": test_stalls();
      "extremes": test_extremes();
      "drain_stall": test_drain_stall();
      "late_act": test_late_act();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "scan_clock": test_scan_clock();
      "reset_order": test_reset_order();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(20);
    if (job_open || expected.size() != 0 || pending_jobs.size() != 0)
      fail($sformatf("run ended with %0d results outstanding", expected.size()));
    if (results_checked == 0)
      fail("no result was checked");
    $display("%0d result beats checked in %0d cycles", results_checked, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
