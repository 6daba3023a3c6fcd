module crossing_start;

  string name = "";

  initial begin
    if (!$value$plusargs("crossing_state=%s", name))
      $fatal(1, "crossing_start: no +crossing_state (IDLE, WAIT, DONE or SKIP)");

    // A write of 1 to CTRL requested, in the named state of the RTL's enum
    dut.u_cfg_cdc.state = dut.u_cfg_cdc.state.first();
    repeat (dut.u_cfg_cdc.state.num())
      if (dut.u_cfg_cdc.state.name() != name)
        dut.u_cfg_cdc.state = dut.u_cfg_cdc.state.next();
    if (dut.u_cfg_cdc.state.name() != name)
      $fatal(1, "crossing_start: +crossing_state=%s is not a state of the crossing", name);
    dut.u_cfg_cdc.req = 1'b1;
    dut.u_cfg_cdc.access_addr = 12'h000;
    dut.u_cfg_cdc.access_write = 1'b1;
    dut.u_cfg_cdc.access_wdata = 16'h0001;
    dut.u_cfg_cdc.access_strb = 4'hF;

    // The simulator starts every flop at 0, which would put the APB side
    // through a reset at its first edges. The synchronizer starts released.
    dut.u_apb_reset.u_sync.meta = 1'b1;
    dut.u_apb_reset.u_sync.q = 1'b1;

    #1;
    $display("crossing_start: state %s, req %b, hold %h write %b data %h strobes %h", dut.u_cfg_cdc.state.name(),
             dut.u_cfg_cdc.req, dut.u_cfg_cdc.access_addr, dut.u_cfg_cdc.access_write, dut.u_cfg_cdc.access_wdata,
             dut.u_cfg_cdc.access_strb);
  end

endmodule

bind lut_engine_tb crossing_start u_crossing_start ();
