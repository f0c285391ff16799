{
  "top": "tdec",
  "files": [
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_maxs.sv",
    "rtl/tdec_sram.sv",
    "rtl/tdec_ingress.sv",
    "rtl/tdec_scheduler.sv",
    "rtl/tdec_interleaver.sv",
    "rtl/tdec_byte_packer.sv",
    "rtl/tdec_dfe_feedforward.sv",
    "rtl/tdec_dfe_feedback.sv",
    "rtl/tdec_dfe_slicer.sv",
    "rtl/tdec_dfe.sv",
    "rtl/tdec_inner_branch.sv",
    "rtl/tdec_inner_acs.sv",
    "rtl/tdec_inner_llr.sv",
    "rtl/tdec_inner_order.sv",
    "rtl/tdec_inner_siso.sv",
    "rtl/tdec_outer_maxs.sv",
    "rtl/tdec_outer_branch.sv",
    "rtl/tdec_outer_acs.sv",
    "rtl/tdec_outer_llr.sv",
    "rtl/tdec_outer_siso.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.61,
      "target_ns": 11.61
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=rate4",
      "+test=ratechange",
      "+test=training",
      "+test=reset",
      "+test=saturate",
      "+test=late",
      "+test=earlysync",
      "+test=pause",
      "+test=spacing",
      "+test=jitter",
      "+test=tailgap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/tdec_func.sdc",
      "flow/constraints/tdec_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 15193
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
