// Drains the tiles' result slots in order through the result FIFO to the result port.
module drain_collect #(
  localparam int ROWS = lut_sizes::ROWS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [15:0]   cfg_blocks,
  input  logic          final_valid,            // sideband register of a final beat
  input  logic [2:0]    final_slot,
  output logic [7:0]    drn_pop,
  input  logic [7:0]    drn_valid,
  input  logic [767:0]  drn_data,
  output logic          res_valid,
  output logic [95:0]   res_data,
  input  logic          res_ready,
  output logic [7:0]    credit_return,
  output logic          job_done
);

  localparam int FIFO_DEPTH = 8;

  logic [ROWS:1]               written_valid;   // stage s holds the event from edge F + 1 + s
  logic [2:0]                  written_slot [1:ROWS];
  logic [7:0]                  poppable;

  logic                        active;
  logic                        pops_done;
  logic [2:0]                  cursor_tile;
  logic [2:0]                  cursor_slot;
  logic [15:0]                 blocks_left;     // blocks not yet fully popped, this one included
  logic [3:0]                  reserved;        // pops issued whose beat has not left the FIFO
  logic                        pop;
  logic                        job_end;

  logic [7:0]                  capture_valid;
  logic [95:0]                 capture_data [8];
  logic                        fifo_write;
  logic [95:0]                 fifo_data;
  logic [FIFO_DEPTH-1:0][95:0] entry;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  fill;
  logic                        out_valid;
  logic                        load;
  logic                        fifo_read;
  logic [95:0]                 head;

  // WRITTEN SLOTS

  // A final beat fired at F writes the drain buffers at edge F + ROWS + 3.
  // Marking the slot from cycle F + ROWS + 2 lets its first pop read the
  // buffer at edge F + ROWS + 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {written_valid[ROWS-1:1], final_valid};
    end
  end

  always_ff @(posedge clk) begin
    written_slot[1] <= final_slot;
    for (int s = 2; s <= ROWS; s++) begin
      written_slot[s] <= written_slot[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poppable <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (written_valid[ROWS] && written_slot[ROWS] == 3'(j)) begin
          poppable[j] <= 1'b1;
        end else if (pop && cursor_tile == 3'd7 && cursor_slot == 3'(j)) begin
          poppable[j] <= 1'b0;
        end
      end
    end
  end

  // POP ORDER

  assign pop = active & ~pops_done & poppable[cursor_slot] & (reserved != 4'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      pops_done   <= 1'b0;
      cursor_tile <= '0;
      cursor_slot <= '0;
      blocks_left <= '0;
    end else if (start) begin
      active      <= 1'b1;
      pops_done   <= 1'b0;
      cursor_tile <= '0;
      cursor_slot <= '0;
      blocks_left <= cfg_blocks;
    end else begin
      if (pop) begin
        cursor_slot <= cursor_slot + 3'd1;
        if (cursor_slot == 3'd7) begin
          cursor_tile <= cursor_tile + 3'd1;
          if (cursor_tile == 3'd7) begin
            blocks_left <= blocks_left - 16'd1;
            pops_done   <= blocks_left == 16'd1;
          end
        end
      end
      if (job_end) begin
        active <= 1'b0;
      end
    end
  end

  // DRAIN CREDITS

  // The credits cross the tile row to the sequencer, so they leave from a
  // register here and arrive one cycle after tile 7's pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        credit_return[j] <= pop & (cursor_tile == 3'd7) & (cursor_slot == 3'(j));
      end
    end
  end

  // TILE POP AND CAPTURE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_pop       <= '0;
      capture_valid <= '0;
    end else begin
      drn_pop       <= {8{pop}} & (8'd1 << cursor_tile);
      capture_valid <= drn_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      capture_data[t] <= drn_data[96*t +: 96];
    end
  end

  // RESULT FIFO

  assign fifo_write = |capture_valid;

  always_comb begin
    fifo_data = '0;
    for (int t = 0; t < 8; t++) begin
      fifo_data = fifo_data | ({96{capture_valid[t]}} & capture_data[t]);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [95:0] value;

    cg_icg u_gate (
      .clk     (clk),
      .en      (fifo_write & (write_pointer == 3'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= fifo_data;
    end

    assign entry[i] = value;
  end

  // res_ready drives only the output register's load and the FIFO read. A
  // registered copy would cost a beat every cycle the sink takes one.
  assign load      = ~out_valid | res_ready;
  assign fifo_read = load & (fill != 4'd0);
  assign head      = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      reserved      <= '0;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(fifo_write);
      read_pointer  <= read_pointer + 3'(fifo_read);
      fill          <= fill + 4'(fifo_write) - 4'(fifo_read);
      reserved      <= reserved + 4'(pop) - 4'(fifo_read);
      if (load) begin
        out_valid <= fill != 4'd0;
      end
    end
  end

  // OUTPUT REGISTER

  // An empty FIFO loads a stale head, which out_valid leaves unseen. The
  // enable is then a single gate after res_ready.
  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= head;
    end
  end

  assign res_valid = out_valid & rst_n;

  // JOB END

  assign job_end = active & pops_done & (reserved == 4'd0) & ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= job_end;
    end
  end

endmodule
