// Activation input register and one beat FIFO per table lane.
module act_ingress #(
  localparam int ROWS  = lut_sizes::ROWS,
  localparam int LANES = (ROWS + 7) / 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [15:0]         cfg_ksteps,
  input  logic [15:0]         cfg_blocks,
  input  logic                act_valid,
  input  logic [63:0]         act_data,
  output logic                act_ready,
  input  logic [LANES-1:0]    lane_pop,
  output logic [3*LANES-1:0]  lane_count,
  output logic [72*LANES-1:0] lane_pairs
);

  localparam int BEATS = ROWS / 2;                // beats per K-step
  localparam int DEPTH = ROWS / 2;                // entries per lane

  logic        ready;
  logic        in_valid;
  logic [63:0] in_data;
  logic [71:0] in_pairs;

  logic        open;                              // job has beats still to pass the input register
  logic [2:0]  beat;                              // K-step position of the next beat to leave it
  logic [15:0] ksteps_left;
  logic [15:0] blocks_left;
  logic        kstep_last;
  logic        block_last;
  logic        push_lane;

  logic [1:0]  in_flight;
  logic [2:0]  next_lane;                         // lanes of the next three beats
  logic        room;
  logic        job_room;
  logic        accept;

  // INPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready    <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready    <= accept;
      in_valid <= act_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= act_data;
  end

  assign act_ready = ready & rst_n;

  // PAIR SUMS

  // Each chunk is stored as a0 + a1, a0 - a1, a2 + a3 and a2 - a3 (9 bits
  // each), so the first adder level is spent here and the table builder
  // only adds two terms in the cycle after a row is sent.
  for (genvar h = 0; h < 2; h++) begin : g_chunk
    logic signed [7:0] a0;
    logic signed [7:0] a1;
    logic signed [7:0] a2;
    logic signed [7:0] a3;

    assign a0 = in_data[32*h      +: 8];
    assign a1 = in_data[32*h + 8  +: 8];
    assign a2 = in_data[32*h + 16 +: 8];
    assign a3 = in_data[32*h + 24 +: 8];

    assign in_pairs[36*h      +: 9] = 9'(a0) + 9'(a1);
    assign in_pairs[36*h + 9  +: 9] = 9'(a0) - 9'(a1);
    assign in_pairs[36*h + 18 +: 9] = 9'(a2) + 9'(a3);
    assign in_pairs[36*h + 27 +: 9] = 9'(a2) - 9'(a3);
  end

  // ACCEPTANCE

  // The ready register cannot see this cycle's act_valid, so a beat is
  // assumed taken whenever ready is high. The next accepted beat is then at
  // most two beats behind the one in the input register.
  assign in_flight = 2'(in_valid) + 2'(ready);

  if (LANES == 1) begin : g_one_lane
    assign next_lane = '0;
  end else begin : g_two_lanes
    assign next_lane[0] = push_lane;
    assign next_lane[1] = push_lane ^ (beat == 3'(BEATS - 1));
    assign next_lane[2] = push_lane ^ (beat >= 3'(BEATS - 2));
  end

  always_comb begin
    room = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] demand;
      demand = lane_count[3*l +: 3];
      for (int i = 0; i < 3; i++) begin
        if (i <= int'(in_flight) && next_lane[i] == 1'(l)) begin
          demand = demand + 3'd1;
        end
      end
      if (demand > 3'(DEPTH)) begin
        room = 1'b0;
      end
    end
  end

  assign job_room = ~(kstep_last & block_last) | (beat + 3'(in_flight) <= 3'(BEATS - 1));
  assign accept   = open & job_room & room;

  // JOB POSITION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open        <= 1'b0;
      beat        <= '0;
      ksteps_left <= '0;
      blocks_left <= '0;
      kstep_last  <= 1'b0;
      block_last  <= 1'b0;
      push_lane   <= 1'b0;
    end else if (start) begin
      open        <= 1'b1;
      beat        <= '0;
      ksteps_left <= cfg_ksteps - 16'd1;
      blocks_left <= cfg_blocks - 16'd1;
      kstep_last  <= cfg_ksteps == 16'd1;
      block_last  <= cfg_blocks == 16'd1;
      push_lane   <= 1'b0;
    end else if (in_valid) begin
      if (beat != 3'(BEATS - 1)) begin
        beat <= beat + 3'd1;
      end else begin
        beat      <= '0;
        push_lane <= (LANES > 1) ? ~push_lane : 1'b0;
        if (!kstep_last) begin
          ksteps_left <= ksteps_left - 16'd1;
          kstep_last  <= ksteps_left == 16'd1;
        end else begin
          ksteps_left <= cfg_ksteps - 16'd1;
          kstep_last  <= cfg_ksteps == 16'd1;
          blocks_left <= blocks_left - 16'd1;
          block_last  <= blocks_left == 16'd1;
          if (block_last) begin
            open <= 1'b0;
          end
        end
      end
    end
  end

  // LANE FIFOS

  // One-hot pointers, so the head read is a single AND-OR level for any depth.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]       count;
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic             push;
    logic [71:0]      value [DEPTH];
    logic [71:0]      head;

    assign push = in_valid & (push_lane == 1'(l));

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [71:0] entry;

      cg_icg u_gate (
        .clk     (clk),
        .en      (push & write_select[i]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= in_pairs;
      end

      assign value[i] = {72{read_select[i]}} & entry;
    end

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | value[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count        <= '0;
        write_select <= DEPTH'(1);
        read_select  <= DEPTH'(1);
      end else begin
        count <= count + 3'(push) - 3'(lane_pop[l]);
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (lane_pop[l]) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end
    end

    assign lane_count[3*l +: 3]  = count;
    assign lane_pairs[72*l +: 72] = head;
  end

endmodule
