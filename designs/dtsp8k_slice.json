{
  "top": "dtsp8k_slice",
  "files": [
    "rtl/dtsp_pkg.sv",
    "rtl/dtsp_clock_gate.sv",
    "rtl/dtsp_sram_1024x64.sv",
    "rtl/dtsp_accumulator.sv",
    "rtl/dtsp_golay_corr.sv",
    "rtl/dtsp8k_slice.sv"
  ],
  "inc": [],
  "defines": [
    "DTSP_SRAM_1024X64"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtsp_slice_tb",
    "files": [
      "tb/slice/dtsp_slice_tb_pkg.sv",
      "tb/slice/dtsp_slice_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DTSP8K"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode_twice",
      "+test=stall",
      "+test=code_b",
      "+test=reset",
      "+test=reset_sweep",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/dtsp8k_slice.tcl",
    "sdc": [
      "constraints/dtsp8k_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
