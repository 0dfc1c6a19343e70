{
  "top": "dabih_teq",
  "files": [
    "rtl/teq_pkg.sv",
    "rtl/dabih_teq.sv",
    "rtl/teq_cfg_port.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_deinterleaver.sv",
    "rtl/teq_demapper.sv",
    "rtl/teq_derotator.sv",
    "rtl/teq_dfe.sv",
    "rtl/teq_ext_in.sv",
    "rtl/teq_ext_store.sv",
    "rtl/teq_interp.sv",
    "rtl/teq_lane.sv",
    "rtl/teq_pass_ctrl.sv",
    "rtl/teq_preamble.sv",
    "rtl/teq_regs.sv",
    "rtl/teq_reset_sync.sv",
    "rtl/teq_sample_in.sv",
    "rtl/teq_sample_store.sv",
    "rtl/teq_soft_mapper.sv",
    "rtl/teq_sram_512x64.sv",
    "rtl/teq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dabih_teq_tb",
    "files": [
      "tb/dabih_teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=passes",
      "+test=phase_sweep",
      "+test=bursts",
      "+test=ext_cases",
      "+test=carrier",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
