{
  "top": "ncm",
  "files": [
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_pipe_reg.sv",
    "rtl/ncm_sync.sv",
    "rtl/ncm_reset_sync.sv",
    "rtl/ncm_sram.sv",
    "rtl/ncm_skid.sv",
    "rtl/ncm_rsgen.sv",
    "rtl/ncm_capture.sv",
    "rtl/ncm_symstore.sv",
    "rtl/ncm_seq.sv",
    "rtl/ncm_fstate.sv",
    "rtl/ncm_enable.sv",
    "rtl/ncm_regs.sv",
    "rtl/ncm_ahb.sv",
    "rtl/ncm_dirgen.sv",
    "rtl/ncm_rotator.sv",
    "rtl/ncm_tfilter.sv",
    "rtl/ncm_power.sv",
    "rtl/ncm_divider.sv",
    "rtl/ncm_report.sv",
    "rtl/ncm_datapath.sv",
    "rtl/ncm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncm_tb",
    "files": [
      "model/ncm_model_pkg.sv",
      "tb/ncm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=resets",
      "+test=errors",
      "+test=carriers",
      "+test=tablewrite",
      "+test=fullscale",
      "+test=phase",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncm_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 1722
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Algorithm and Design of a Fully Parallel Approximate Coordinate Rotation Digital Computer (CORDIC)",
      "3GPP TS 36.211",
      "3GPP TS 36.214"
    ]
  }
}
