// Writes the bench's inputs to the engine at each rising clock edge, for the hand-off.
module stimulus_dump #(
  parameter int IDX_WIDTH = 1280
) (
  input logic                 clk,
  input logic                 apb_clk,
  input logic                 test_mode,
  input logic                 scan_en,
  input logic                 rst_n,
  input logic                 apb_rst_n,
  input logic                 act_valid,
  input logic [63:0]          act_data,
  input logic                 idx_valid,
  input logic [IDX_WIDTH-1:0] idx_data,
  input logic                 res_ready,
  input logic                 apb_psel,
  input logic                 apb_penable,
  input logic                 apb_pwrite,
  input logic [11:0]          apb_paddr,
  input logic [31:0]          apb_pwdata,
  input logic [3:0]           apb_pstrb,
  input logic [2:0]           apb_pprot
);

  int file = 0;
  string name;

  initial begin
    if (!$value$plusargs("stimulus=%s", name))
      $fatal(1, "no +stimulus=FILE");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", name);
    $fwrite(file, "# time_ps clk test_mode scan_en rst_n act_valid act_data idx_valid idx_data res_ready\n");
    $fwrite(file, "# time_ps apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot\n");
  end

  always @(posedge clk)
    $fwrite(file, "%0t clk %b %b %b %b %h %b %h %b\n", $time, test_mode, scan_en, rst_n,
            act_valid, act_data, idx_valid, idx_data, res_ready);

  always @(posedge apb_clk)
    $fwrite(file, "%0t apb_clk %b %b %b %b %h %h %h %h\n", $time, apb_rst_n, apb_psel,
            apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot);

  final
    $fclose(file);

endmodule

bind lut_engine_tb stimulus_dump #(.IDX_WIDTH(IDX_WIDTH)) u_stimulus_dump (.*);
