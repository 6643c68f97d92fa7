{
  "top": "pdec",
  "files": [
    "rtl/pdec_pkg.sv",
    "rtl/pdec.sv",
    "rtl/pdec_afifo.sv",
    "rtl/pdec_bs_ctrl.sv",
    "rtl/pdec_bs_lane.sv",
    "rtl/pdec_clock_gate.sv",
    "rtl/pdec_col_dec.sv",
    "rtl/pdec_col_enc.sv",
    "rtl/pdec_col_stage.sv",
    "rtl/pdec_context.sv",
    "rtl/pdec_ipm.sv",
    "rtl/pdec_mvp_ctrl.sv",
    "rtl/pdec_mvp_lane.sv",
    "rtl/pdec_out.sv",
    "rtl/pdec_regport.sv",
    "rtl/pdec_regs.sv",
    "rtl/pdec_reset_sync.sv",
    "rtl/pdec_sram_256x64.sv",
    "rtl/pdec_sram_64x256.sv",
    "rtl/pdec_sync.sv",
    "rtl/pdec_syntax_in.sv",
    "rtl/pdec_tie.sv",
    "rtl/pdec_topline.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdec_tb",
    "files": [
      "model/pdec_model.sv",
      "tb/pdec_tb_pkg.sv",
      "tb/pdec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cut",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=direct +seed=1",
      "+test=limits +seed=1",
      "+test=context +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_port +seed=1",
      "+test=banks +seed=1",
      "+test=colstreams +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdec_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdec.sdc",
      "constraints/pdec_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Bandwidth Optimized, 64 Cycles/MB Joint Parameter Decoder Architecture for Ultra High Definition H.264/AVC Applications"
    ]
  }
}
