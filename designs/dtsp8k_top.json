{
  "top": "dtsp8k_top",
  "files": [
    "rtl/dtsp_pkg.sv",
    "rtl/dtsp_sync.sv",
    "rtl/dtsp_reset_sync.sv",
    "rtl/dtsp_clock_gate.sv",
    "rtl/dtsp_sram_1024x64.sv",
    "rtl/dtsp_accumulator.sv",
    "rtl/dtsp_golay_corr.sv",
    "rtl/dtsp8k_slice.sv",
    "rtl/dtsp_ring_node.sv",
    "rtl/dtsp_regfile.sv",
    "rtl/dtsp_sequencer.sv",
    "rtl/dtsp_conditioner.sv",
    "rtl/dtsp_solve.sv",
    "rtl/dtsp_cal_store.sv",
    "rtl/dtsp_host_out.sv",
    "rtl/dtsp8k_top.sv"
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
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtsp_tb",
    "files": [
      "tb/dtsp_tb_pkg.sv",
      "tb/dtsp_tb_shots.sv",
      "tb/dtsp_tb_host.sv",
      "tb/dtsp_tb_ring.sv",
      "tb/dtsp_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DTSP8K"
    ],
    "data": [
      "tests/cases/dtsp8k"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reflectors +host_ns=25.013 +ring_ns=50.027 +host_phase_ns=13.417 +ring_phase_ns=29.111",
      "+test=offsets +host_ns=33.339 +ring_ns=38.833 +host_phase_ns=0.509 +ring_phase_ns=17.773",
      "+test=limits",
      "+test=first_shot",
      "+test=period",
      "+test=stall",
      "+test=resets",
      "+test=reset_sweep",
      "+test=settings +host_ns=19.417 +ring_ns=66.673 +host_phase_ns=9.187 +ring_phase_ns=3.631",
      "+test=ring",
      "+test=retention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "dtsp8k_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/dtsp8k_top.tcl",
    "sdc": [
      "constraints/dtsp8k_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
