{
  "top": "lut_engine",
  "files": ["rtl/lut_sizes.sv", "rtl/cg_icg.sv", "rtl/sync_2ff.sv", "rtl/clk_mux.sv", "rtl/rst_sync.sv",
            "rtl/lut_pe.sv", "rtl/lut_acc.sv", "rtl/lut_tile.sv",
            "rtl/act_ingress.sv", "rtl/table_builder.sv", "rtl/idx_ingress.sv", "rtl/seq_ctrl.sv",
            "rtl/drain_collect.sv", "rtl/cfg_cdc.sv", "rtl/apb_regs.sv", "rtl/lut_engine.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
             {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0},
             {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lut_engine_tb",
    "files": ["tb/lut_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=sustained", "+test=virus", "+test=planes", "+test=stalls", "+test=extremes",
                 "+test=drain_stall", "+test=late_act", "+test=apb", "+test=reset_core", "+test=reset_apb",
                 "+test=reset_both", "+test=scan_clock"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lut_model.py",
  "macros": ["lut_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/lut_engine.tcl", "sdc": ["constraints/lut_engine.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
