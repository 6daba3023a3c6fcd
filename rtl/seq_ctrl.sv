// Index beat sequencer with the table lane sequencers and the drain credits.
module seq_ctrl #(
  localparam int ROWS  = lut_sizes::ROWS,
  localparam int LANES = (ROWS + 7) / 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [2:0]         cfg_planes,
  input  logic [15:0]        cfg_ksteps,
  input  logic [15:0]        cfg_blocks,
  input  logic               idx_valid,
  output logic               idx_ready,
  output logic               idx_accept,          // ready for the next cycle, to the slices
  output logic               idx_fire,
  output logic               tile_valid,
  output logic               tile_swap,
  output logic [2:0]         tile_slot,
  output logic [1:0]         tile_plane,
  output logic               tile_first,
  output logic               tile_last,
  input  logic [3*LANES-1:0] lane_count,
  output logic [LANES-1:0]   lane_send,
  output logic [4*LANES-1:0] lane_row,
  output logic [LANES-1:0]   lane_pop,
  input  logic [7:0]         credit_return
);

  typedef enum logic [1:0] {
    IDLE,
    BUBBLE,
    RUN
  } phase_t;

  phase_t      phase;

  logic [2:0]  slot;
  logic [1:0]  plane;
  logic [1:0]  planes_left;
  logic [15:0] ksteps_left;
  logic [15:0] blocks_left;
  logic        plane_first;
  logic        kstep_first;
  logic        kstep_last;
  logic        block_last;
  logic        beat_lane;                           // K-step parity of the next beat

  logic        plane_last;
  logic        final_beat;
  logic        swap_beat;
  logic        end_beat;
  logic        job_tail;                            // last plane of the last K-step
  logic        swap_allowed;
  logic        token_lane;

  logic        ready;
  logic        in_valid;
  logic [1:0]  count;
  logic        have_beat;
  logic [2:0]  queued;

  logic [7:0]       credit;
  logic [LANES-1:0] swap_ready;
  logic             first_lane_done;            // lane 0 has sent the job's first K-step

  logic        fire;
  logic        bubble;

  // BEAT FLAGS

  assign plane_last = planes_left == 2'd0;
  assign final_beat = kstep_last & plane_last;
  assign job_tail   = final_beat & block_last;
  assign swap_beat  = (slot == 3'd7) & plane_last & ~(kstep_last & block_last);
  assign end_beat   = (slot == 3'd7) & job_tail;

  // The swap event of a beat installs the next K-step, which belongs to the
  // other lane. The token it hands out is for the K-step after that.
  if (LANES == 1) begin : g_one_lane
    assign swap_allowed = swap_ready[0];
  end else begin : g_two_lanes
    assign swap_allowed = beat_lane ? swap_ready[0] : swap_ready[1];
  end

  assign token_lane = (LANES > 1) ? beat_lane : 1'b0;

  // FIRE

  // Every term is a register or a short function of registers, because fire
  // also steps the pointers of all eight index slices across the die.
  assign have_beat = in_valid | (count != 2'd0);

  assign fire = (phase == RUN)
              & have_beat
              & (~final_beat | credit[slot])
              & (~swap_beat | swap_allowed);

  // The bubble waits for the whole first K-step, not only four rows, so that
  // at one plane the lane can start the second K-step right after it.
  assign bubble = (phase == BUBBLE) & first_lane_done;

  assign idx_fire = fire;

  // INDEX ACCEPTANCE

  // A beat can fire straight from the input register, so two entries behind
  // it carry one beat a cycle with a registered ready.
  assign queued = 3'(count) + 3'(in_valid) + 3'(ready);

  assign idx_accept = (phase == RUN)
                    & ((queued <= 3'd1) | ((queued == 3'd2) & fire))
                    & (~job_tail | (4'(slot) + 4'(queued) <= 4'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready    <= 1'b0;
      in_valid <= 1'b0;
      count    <= '0;
    end else begin
      ready    <= idx_accept;
      in_valid <= idx_valid & ready;
      count    <= count + 2'(in_valid) - 2'(fire);
    end
  end

  assign idx_ready = ready & rst_n;

  // BEAT POSITION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      slot        <= '0;
      plane       <= '0;
      planes_left <= '0;
      ksteps_left <= '0;
      blocks_left <= '0;
      plane_first <= 1'b1;
      kstep_first <= 1'b1;
      kstep_last  <= 1'b0;
      block_last  <= 1'b0;
      beat_lane   <= 1'b0;
    end else if (start) begin
      phase       <= BUBBLE;
      slot        <= '0;
      plane       <= '0;
      planes_left <= 2'(cfg_planes - 3'd1);
      ksteps_left <= cfg_ksteps - 16'd1;
      blocks_left <= cfg_blocks - 16'd1;
      plane_first <= 1'b1;
      kstep_first <= 1'b1;
      kstep_last  <= cfg_ksteps == 16'd1;
      block_last  <= cfg_blocks == 16'd1;
      beat_lane   <= 1'b0;
    end else begin
      if (bubble) begin
        phase <= RUN;
      end

      if (fire) begin
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          if (!plane_last) begin
            plane       <= plane + 2'd1;
            planes_left <= planes_left - 2'd1;
            plane_first <= 1'b0;
          end else begin
            plane       <= '0;
            planes_left <= 2'(cfg_planes - 3'd1);
            plane_first <= 1'b1;
            beat_lane   <= (LANES > 1) ? ~beat_lane : 1'b0;
            if (!kstep_last) begin
              ksteps_left <= ksteps_left - 16'd1;
              kstep_last  <= ksteps_left == 16'd1;
              kstep_first <= 1'b0;
            end else begin
              ksteps_left <= cfg_ksteps - 16'd1;
              kstep_last  <= cfg_ksteps == 16'd1;
              kstep_first <= 1'b1;
              blocks_left <= blocks_left - 16'd1;
              block_last  <= blocks_left == 16'd1;
            end
          end
        end
        if (end_beat) begin
          phase <= IDLE;
        end
      end
    end
  end

  // SIDEBAND REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_swap  <= 1'b0;
      tile_first <= 1'b0;
      tile_last  <= 1'b0;
    end else begin
      tile_valid <= fire;
      tile_swap  <= bubble | (fire & swap_beat);
      tile_first <= fire & plane_first & kstep_first;
      tile_last  <= fire & final_beat;
    end
  end

  always_ff @(posedge clk) begin
    tile_slot  <= slot;
    tile_plane <= plane;
  end

  // DRAIN CREDITS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '1;
    end else begin
      credit <= credit_return | (credit & ~({8{fire & final_beat}} & (8'd1 << slot)));
    end
  end

  // TABLE LANES

  // A lane holds a token once the swap event before its K-step has fired,
  // and starts that K-step one cycle later at the earliest, so row r never
  // leaves before that event plus r + 1. The token of the job's last swap
  // event names no K-step and is dropped by the next start.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] row;                                // next row to send
    logic       live;                               // K-step begun and not finished
    logic       pending;                            // token for the next K-step
    logic [2:0] fifo_count;
    logic [2:0] beats_needed;
    logic       send;
    logic       grant;
    logic       swap_ok;
    logic       swap_ok_q;

    assign fifo_count   = lane_count[3*l +: 3];
    assign beats_needed = 3'(ROWS / 2) - 3'(row[3:1]);

    assign send  = (live | pending) & (fifo_count != 3'd0);
    assign grant = (bubble & (l == 1 % LANES)) | (fire & swap_beat & (token_lane == 1'(l)));

    // Swap condition of this lane's K-step: at least four rows sent and the
    // rest of its chunks in the lane FIFO, or the K-step already sent. It is
    // used a cycle late to keep it out of the fire path. Once true it stays
    // true until its swap event fires, and the one stale cycle after a token
    // arrives never meets a swap beat.
    assign swap_ok = ~pending & (~live | ((row >= 4'd4) & (fifo_count >= beats_needed)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row       <= '0;
        live      <= 1'b0;
        pending   <= 1'b0;
        swap_ok_q <= 1'b0;
      end else if (start) begin
        row       <= '0;
        live      <= 1'b0;
        pending   <= l == 0;
        swap_ok_q <= 1'b0;
      end else begin
        if (send) begin
          row  <= (row == 4'(ROWS - 1)) ? 4'd0 : row + 4'd1;
          live <= row != 4'(ROWS - 1);
        end
        pending   <= grant | (pending & ~(send & ~live));
        swap_ok_q <= swap_ok;
      end
    end

    if (l == 0) begin : g_first
      logic done_q;

      always_ff @(posedge clk) begin
        if (!rst_n || start) begin
          done_q <= 1'b0;
        end else begin
          done_q <= ~pending & ~live;
        end
      end

      assign first_lane_done = done_q;
    end

    assign swap_ready[l]      = swap_ok_q;
    assign lane_send[l]       = send;
    assign lane_pop[l]        = send & row[0];
    assign lane_row[4*l +: 4] = row;
  end

endmodule
