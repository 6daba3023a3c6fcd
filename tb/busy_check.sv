// Checks that BUSY falls and JOBS_DONE steps two core edges after a job's last result beat.

// Inputs are sampled before each edge's updates, so a value seen at edge E is
// what edge E - 1 wrote. A job gives 64 result beats for each block of BLOCKS
// as read when BUSY rises, and a job that the core reset ends early is counted
// as cut and not judged.
module busy_check (
  input logic        clk,                       // core clock: clk, or scan_clk in test mode
  input logic        rst_n,                     // synchronized core reset
  input logic        res_valid,
  input logic        res_ready,
  input logic        busy,                      // STATUS bit 0 in the core domain
  input logic [15:0] jobs_done,                 // STATUS bits 31:16 in the core domain
  input logic [15:0] blocks                     // BLOCKS in the core domain
);

  localparam int BLOCK_RESULTS = 64;

  int     busy_edges = 2;
  longint edge_now = 0;                         // rising core edges so far, this one included
  bit     known = 1'b0;                         // a core reset has taken effect
  bit     reset_before = 1'b0;                  // the previous edge applied the core reset
  logic   busy_before;
  logic [15:0] jobs_before;

  bit          job_open = 1'b0;
  bit          job_miss = 1'b0;
  int          job_number = 0;
  longint      job_start = 0;
  longint      job_beats = 0;
  longint      job_size = 0;
  longint      last_edge = -1;                  // edge of the job's last result beat, -1 before it
  logic [15:0] job_jobs;
  logic [15:0] job_blocks;

  int     ends = 0;
  int     misses = 0;
  int     cut = 0;
  longint beats = 0;

  initial begin
    void'($value$plusargs("busy_edges=%d", busy_edges));
    if (busy_edges < 1)
      $fatal(1, "busy_check: +busy_edges=%0d, it must be 1 or more", busy_edges);
    $display("busy_check: BUSY and JOBS_DONE expected %0d core edges after the last result beat", busy_edges);
  end

  function automatic void miss(input string message);
    $display("busy_check: MISS %s", message);
    job_miss = 1'b1;
  endfunction

  function automatic void stray(input string message);
    $display("busy_check: MISS %s", message);
    misses++;
  endfunction

  function automatic void close_job();
    if (job_miss)
      misses++;
    job_open = 1'b0;
    job_miss = 1'b0;
  endfunction

  always @(posedge clk) begin
    edge_now++;

    if (!known) begin
      known = !rst_n;
    end else if (reset_before) begin
      // Edge edge_now - 1 reset BUSY and JOBS_DONE. A job whose BUSY should
      // have fallen before that edge is a miss, any other is cut.
      if (job_open) begin
        if (last_edge >= 0 && edge_now - 1 - last_edge > busy_edges) begin
          miss($sformatf("job %0d: BUSY still 1 at edge %0d, %0d edges after the last result beat at edge %0d, until the core reset at edge %0d",
                         job_number, last_edge + busy_edges, busy_edges, last_edge, edge_now - 1));
          close_job();
        end else begin
          $display("busy_check: job %0d cut by the core reset at edge %0d, after %0d of %0d result beats",
                   job_number, edge_now - 1, job_beats, job_size);
          cut++;
          job_open = 1'b0;
          job_miss = 1'b0;
        end
      end
    end else if (job_open) begin
      if (blocks !== job_blocks)
        miss($sformatf("job %0d: BLOCKS changed from %0d to %0d at edge %0d while BUSY = 1",
                       job_number, job_blocks, blocks, edge_now - 1));
      if (busy_before === 1'b1 && busy === 1'b0) begin
        // BUSY fell at edge edge_now - 1
        if (last_edge < 0)
          miss($sformatf("job %0d: BUSY fell at edge %0d after %0d of the job's %0d result beats",
                         job_number, edge_now - 1, job_beats, job_size));
        else if (edge_now - 1 - last_edge != busy_edges)
          miss($sformatf("job %0d: BUSY fell at edge %0d, %0d edges after the last result beat at edge %0d, expected %0d",
                         job_number, edge_now - 1, edge_now - 1 - last_edge, last_edge, busy_edges));
        if (jobs_done !== 16'(job_jobs + 16'd1))
          miss($sformatf("job %0d: JOBS_DONE %0d at edge %0d, where BUSY fell, expected %0d",
                         job_number, jobs_done, edge_now - 1, 16'(job_jobs + 16'd1)));
        if (!job_miss)
          $display("busy_check: job end %0d (job %0d): %0d result beats (N %0d), last at edge %0d, BUSY fell and JOBS_DONE went %0d to %0d at edge %0d, %0d edges after",
                   ends + 1, job_number, job_beats, job_blocks, last_edge, job_jobs, jobs_done, edge_now - 1,
                   edge_now - 1 - last_edge);
        ends++;
        close_job();
      end else if (busy !== 1'b1) begin
        miss($sformatf("job %0d: BUSY is %b at edge %0d", job_number, busy, edge_now - 1));
        close_job();
      end else if (jobs_done !== job_jobs && !job_miss) begin
        miss($sformatf("job %0d: JOBS_DONE went %0d to %0d at edge %0d with BUSY still 1",
                       job_number, job_jobs, jobs_done, edge_now - 1));
      end
    end else if (busy_before === 1'b0 && busy === 1'b1) begin
      // BUSY rose at edge edge_now - 1: a job with the current N
      job_number++;
      job_open = 1'b1;
      job_miss = 1'b0;
      job_start = edge_now - 1;
      job_beats = 0;
      job_blocks = blocks;
      job_size = longint'(blocks) * BLOCK_RESULTS;
      last_edge = -1;
      job_jobs = jobs_done;
      if (jobs_done !== jobs_before)
        stray($sformatf("JOBS_DONE went %0d to %0d at edge %0d, where BUSY rose", jobs_before, jobs_done,
                        edge_now - 1));
      if (job_size == 0)
        stray($sformatf("job %0d started at edge %0d with BLOCKS = 0", job_number, job_start));
    end else if (jobs_done !== jobs_before) begin
      stray($sformatf("JOBS_DONE went %0d to %0d at edge %0d with no job running", jobs_before, jobs_done,
                      edge_now - 1));
    end

    // Result beat taken at this edge
    if (known && rst_n && res_valid === 1'b1 && res_ready === 1'b1) begin
      beats++;
      if (!job_open) begin
        stray($sformatf("result beat taken at edge %0d with no job running", edge_now));
      end else begin
        job_beats++;
        if (job_beats == job_size)
          last_edge = edge_now;
        else if (job_beats > job_size)
          miss($sformatf("job %0d: result beat %0d taken at edge %0d, beyond the job's %0d",
                         job_number, job_beats, edge_now, job_size));
      end
    end

    reset_before = known && !rst_n;
    busy_before = busy;
    jobs_before = jobs_done;
  end

  final begin
    if (job_open) begin
      if (last_edge >= 0)
        miss($sformatf("job %0d: BUSY still 1 at the end of the run, %0d edges after the last result beat at edge %0d",
                       job_number, edge_now - 1 - last_edge, last_edge));
      else
        miss($sformatf("job %0d: still running at the end of the run, %0d of %0d result beats taken",
                       job_number, job_beats, job_size));
      close_job();
    end
    $display("busy_check: %0d job ends, %0d misses (%0d jobs cut by a core reset, %0d result beats)",
             ends, misses, cut, beats);
    if (ends == 0 || misses != 0)
      $error("busy_check FAIL: %0d job ends, %0d misses", ends, misses);
    else
      $display("busy_check PASS");
  end

endmodule

bind lut_engine_tb busy_check u_busy_check (
  .clk       (dut.core_clk),
  .rst_n     (dut.core_rst_n),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .busy      (dut.u_apb_regs.busy),
  .jobs_done (dut.u_apb_regs.jobs_done),
  .blocks    (dut.u_apb_regs.cfg_blocks)
);
