{
  "top": "colusa_c2c",
  "files": [
    "rtl/c2c_sync.sv",
    "rtl/c2c_level_sync.sv",
    "rtl/c2c_reset_sync.sv",
    "rtl/c2c_clock_gate.sv",
    "rtl/c2c_sram.sv",
    "rtl/c2c_mbist.sv",
    "rtl/c2c_mbist_collar.sv",
    "rtl/c2c_ahb_slave.sv",
    "rtl/c2c_regfile.sv",
    "rtl/c2c_control.sv",
    "rtl/c2c_cascade.sv",
    "rtl/c2c_pixel_input.sv",
    "rtl/c2c_row_sequencer.sv",
    "rtl/c2c_bank.sv",
    "rtl/c2c_line_buffer.sv",
    "rtl/c2c_crossbar.sv",
    "rtl/c2c_coef_table.sv",
    "rtl/c2c_interpolator.sv",
    "rtl/c2c_lane.sv",
    "rtl/c2c_correlator.sv",
    "rtl/c2c_diff_output.sv",
    "rtl/colusa_c2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colusa_c2c_tb",
    "files": [
      "build/bench/tb/colusa_c2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets,reset_sweep",
      "+test=pitch_limits,ahb",
      "+test=swath_switch",
      "+test=convergence,cases",
      "+test=chain,clamped,swath_drop",
      "+test=framing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=mbist",
      "+test=mbist_faults,mbist_rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/c2c_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_133.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 76
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "H. Lee, T. Mudge, C. Chakrabarti, Reducing Idle Mode Power in Software Defined Radio Terminals, ISLPED 2006, sections 3.1 and 3.2"
    ]
  }
}
