// Configuration, start and status registers, accessed once per request in the core domain.
module apb_regs #(
  localparam int ROWS = lut_sizes::ROWS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic [11:0] addr,
  input  logic        write,
  input  logic [15:0] wdata,
  input  logic [3:0]  strb,
  output logic [31:0] rdata,
  output logic        error,
  input  logic        job_done,
  output logic        start,
  output logic [2:0]  cfg_planes,
  output logic [15:0] cfg_ksteps,
  output logic [15:0] cfg_blocks
);

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PLANES = 12'h008;
  localparam logic [11:0] KSTEPS = 12'h00C;
  localparam logic [11:0] BLOCKS = 12'h010;
  localparam logic [11:0] INFO   = 12'h014;

  localparam logic [31:0] INFO_VALUE = {8'd8, 8'd4, 8'(ROWS), 8'h01};

  logic        busy;
  logic [15:0] jobs_done;

  logic        at_ctrl;
  logic        at_status;
  logic        at_planes;
  logic        at_ksteps;
  logic        at_blocks;
  logic        at_info;
  logic        mapped;
  logic        start_request;
  logic        config_write;
  logic        bad_value;
  logic        refused;

  // DECODE

  assign at_ctrl   = addr == CTRL;
  assign at_status = addr == STATUS;
  assign at_planes = addr == PLANES;
  assign at_ksteps = addr == KSTEPS;
  assign at_blocks = addr == BLOCKS;
  assign at_info   = addr == INFO;
  assign mapped    = at_ctrl | at_status | at_planes | at_ksteps | at_blocks | at_info;

  assign start_request = at_ctrl & wdata[0];
  assign config_write  = at_planes | at_ksteps | at_blocks;

  assign bad_value = (at_planes & ((wdata[2:0] == 3'd0) | (wdata[2:0] > 3'd4)))
                   | (at_ksteps & (wdata[15:0] == 16'd0))
                   | (at_blocks & (wdata[15:0] == 16'd0));

  // ERRORS

  assign refused = write & ((strb != 4'hF)
                          | at_status
                          | at_info
                          | (busy & (config_write | start_request))
                          | bad_value);

  assign error = ~mapped | refused;

  // READ DATA

  always_comb begin
    rdata = '0;
    if (!write) begin
      if (at_status) begin
        rdata = {jobs_done, 15'd0, busy};
      end
      if (at_planes) begin
        rdata = {29'd0, cfg_planes};
      end
      if (at_ksteps) begin
        rdata = {16'd0, cfg_ksteps};
      end
      if (at_blocks) begin
        rdata = {16'd0, cfg_blocks};
      end
      if (at_info) begin
        rdata = INFO_VALUE;
      end
    end
  end

  // REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_planes <= 3'd1;
      cfg_ksteps <= 16'd1;
      cfg_blocks <= 16'd1;
      start      <= 1'b0;
      busy       <= 1'b0;
      jobs_done  <= '0;
    end else begin
      start <= access & write & ~error & start_request;

      if (access && write && !error) begin
        if (at_planes) begin
          cfg_planes <= wdata[2:0];
        end
        if (at_ksteps) begin
          cfg_ksteps <= wdata[15:0];
        end
        if (at_blocks) begin
          cfg_blocks <= wdata[15:0];
        end
        if (start_request) begin
          busy <= 1'b1;
        end
      end

      // A job can only end while BUSY is set, and START is refused then.
      if (job_done) begin
        busy      <= 1'b0;
        jobs_done <= jobs_done + 16'd1;
      end
    end
  end

endmodule
