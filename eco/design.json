{
  "top": "hsdsch_harq",
  "files": [
    "build/eco/src/rtl/harq_pkg.sv",
    "build/eco/src/rtl/harq_ahb.sv",
    "build/eco/src/rtl/harq_async_fifo.sv",
    "build/eco/src/rtl/harq_clock_buf.sv",
    "build/eco/src/rtl/harq_clock_gate.sv",
    "build/eco/src/rtl/harq_clock_mux.sv",
    "build/eco/src/rtl/harq_clocks.sv",
    "build/eco/src/rtl/harq_combine.sv",
    "build/eco/src/rtl/harq_ctrl.sv",
    "build/eco/src/rtl/harq_dematch1.sv",
    "build/eco/src/rtl/harq_dematch2.sv",
    "build/eco/src/rtl/harq_divider.sv",
    "build/eco/src/rtl/harq_dmd_if.sv",
    "build/eco/src/rtl/harq_intake.sv",
    "build/eco/src/rtl/harq_ir_buffer.sv",
    "build/eco/src/rtl/harq_issue.sv",
    "build/eco/src/rtl/harq_output.sv",
    "build/eco/src/rtl/harq_param.sv",
    "build/eco/src/rtl/harq_readout.sv",
    "build/eco/src/rtl/harq_reset_sync.sv",
    "build/eco/src/rtl/harq_sram_wrap.sv",
    "build/eco/src/rtl/harq_sync.sv",
    "build/eco/src/rtl/harq_tti_buffer.sv",
    "build/eco/src/rtl/hsdsch_harq.sv"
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
      "build/eco/src/tb/hsdsch_harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      {
        "name": "test=workload",
        "plusargs": "+test=workload +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=rv_late_part2",
        "plusargs": "+test=rv_late_part2 +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=rep137",
        "plusargs": "+test=rep137 +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=qpsk",
        "plusargs": "+test=qpsk +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=transparent",
        "plusargs": "+test=transparent +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=errors",
        "plusargs": "+test=errors +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=random_ready",
        "plusargs": "+test=random_ready +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=reset_core",
        "plusargs": "+test=reset_core +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=reset_dmd",
        "plusargs": "+test=reset_dmd +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=reset_ahb",
        "plusargs": "+test=reset_ahb +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=ahb_regs",
        "plusargs": "+test=ahb_regs +cases=build/eco/src/tests/cases"
      },
      {
        "name": "test=multi_proc",
        "plusargs": "+test=multi_proc +cases=build/eco/src/tests/cases"
      }
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/harq_model.py",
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
