{
  "top": "hsdsch_harq",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/harq_ahb.sv",
    "rtl/harq_async_fifo.sv",
    "rtl/harq_clock_buf.sv",
    "rtl/harq_clock_gate.sv",
    "rtl/harq_clock_mux.sv",
    "rtl/harq_clocks.sv",
    "rtl/harq_combine.sv",
    "rtl/harq_ctrl.sv",
    "rtl/harq_dematch1.sv",
    "rtl/harq_dematch2.sv",
    "rtl/harq_divider.sv",
    "rtl/harq_dmd_if.sv",
    "rtl/harq_intake.sv",
    "rtl/harq_ir_buffer.sv",
    "rtl/harq_issue.sv",
    "rtl/harq_output.sv",
    "rtl/harq_param.sv",
    "rtl/harq_readout.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_sram_wrap.sv",
    "rtl/harq_sync.sv",
    "rtl/harq_tti_buffer.sv",
    "rtl/hsdsch_harq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_dmd",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dmd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsdsch_harq_tb",
    "files": [
      "tb/hsdsch_harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rv_late_part2",
      "+test=rep137",
      "+test=qpsk",
      "+test=transparent,random_ready",
      "+test=errors,ahb_regs",
      "+test=reset_core",
      "+test=reset_dmd,reset_ahb",
      "+test=multi_proc",
      "+test=drain_lanes",
      "+test=small_regions",
      "+test=creg_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/harq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}