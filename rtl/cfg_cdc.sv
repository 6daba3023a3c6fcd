// APB4 slave front end and the four-phase request and acknowledge crossing to the core registers.
module cfg_cdc (
  input  logic        apb_clk,
  input  logic        apb_rst_n,              // synchronized APB reset
  input  logic        core_rst_n,             // core reset pin, synchronized here for the APB view
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [15:0] pwdata,                 // no register uses the upper half
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,                  // synchronized core reset
  output logic        access,
  output logic [11:0] access_addr,
  output logic        access_write,
  output logic [15:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE,
    SKIP
  } state_t;

  state_t      state;

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;
  logic [3:0]  strb_q;

  logic        setup_phase;
  logic        access_phase;
  logic        setup_seen;                    // setup phase sampled with the core out of reset
  logic        core_running;                  // APB view of the core reset
  logic        req;
  logic        ack;
  logic        req_seen;
  logic        ack_seen;
  logic        pready_q;

  logic        issue;
  logic        refuse;
  logic        abandon;
  logic        answer;

  logic [31:0] rdata_hold;
  logic        error_hold;

  // APB INPUT REGISTERS

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      sel_q    <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q    <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    write_q <= pwrite;
    addr_q  <= paddr;
    wdata_q <= pwdata;
    strb_q  <= pstrb;
  end

  assign setup_phase  = sel_q & ~enable_q;
  assign access_phase = sel_q & enable_q;

  // APB SIDE OF THE HANDSHAKE

  sync_2ff u_core_reset_view (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // A setup phase sampled while the core shows reset leaves setup_seen low,
  // so that transfer is refused even if the core leaves reset before its
  // access phase. A new request also waits until the core has dropped the
  // acknowledge of the previous one, which covers an APB reset in
  // mid-handshake.
  assign refuse  = (state == IDLE) & access_phase & (~setup_seen | ~core_running);
  assign issue   = (state == IDLE) & access_phase & setup_seen & core_running & ~ack_seen;
  assign abandon = (state == WAIT) & ~core_running;
  assign answer  = (state == WAIT) & core_running & ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state      <= IDLE;
      setup_seen <= 1'b0;
      req        <= 1'b0;
      pready_q   <= 1'b0;
      pslverr    <= 1'b0;
    end else begin
      pready_q <= refuse | abandon | answer;
      pslverr  <= refuse | abandon | (answer & error_hold);

      case (state)
        IDLE: begin
          setup_seen <= (setup_phase & core_running) | (setup_seen & sel_q);
          req        <= 1'b0;
          if (refuse) begin
            state <= DONE;
          end else if (issue) begin
            req   <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abandon || answer) begin
            req   <= 1'b0;
            state <= DONE;
          end
        end
        DONE: begin
          setup_seen <= 1'b0;
          req        <= 1'b0;
          state      <= SKIP;
        end
        // The input registers still show the finished access phase here.
        SKIP: begin
          req   <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign pready = pready_q & apb_rst_n;

  // HOLD REGISTER AND READ DATA

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      access_addr  <= addr_q;
      access_write <= write_q;
      access_wdata <= wdata_q;
      access_strb  <= strb_q;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (refuse || abandon) begin
      prdata <= '0;
    end else if (answer) begin
      prdata <= rdata_hold;
    end
  end

  // CORE SIDE OF THE HANDSHAKE

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // The core reset gates the access, so the hold registers keep the answer
  // that the APB side may be taking while the core is in reset.
  assign access = req_seen & ~ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= access_rdata;
      error_hold <= access_error;
    end
  end

endmodule
