{
  "top": "lut_tile",
  "files": [
    "rtl/lut_sizes.sv",
    "rtl/cg_icg.sv",
    "rtl/lut_pe.sv",
    "rtl/lut_acc.sv",
    "rtl/lut_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lut_engine_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clk_mux.sv",
      "rtl/rst_sync.sv",
      "rtl/act_ingress.sv",
      "rtl/table_builder.sv",
      "rtl/idx_ingress.sv",
      "rtl/seq_ctrl.sv",
      "rtl/drain_collect.sv",
      "rtl/cfg_cdc.sv",
      "rtl/apb_regs.sv",
      "rtl/lut_engine.sv",
      "tb/lut_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=planes",
      "+test=stalls",
      "+test=extremes",
      "+test=drain_stall",
      "+test=late_act",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lut_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lut_tile.tcl",
    "sdc": [
      "constraints/lut_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}