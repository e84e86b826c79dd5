{
  "top": "glu_loader",
  "files": [
    "build/src_8533/rtl/glu_pkg.sv",
    "build/src_8533/rtl/glu_clock_gate.sv",
    "build/src_8533/rtl/glu_loader_dedup.sv",
    "build/src_8533/rtl/glu_loader_accept.sv",
    "build/src_8533/rtl/glu_loader_request.sv",
    "build/src_8533/rtl/glu_loader_buffer.sv",
    "build/src_8533/rtl/glu_loader_output.sv",
    "build/src_8533/rtl/glu_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/fakeram_256x128.sv"
      ]
    }
  ],
  "bench": {
    "top": "glu_tb",
    "files": [
      "build/src_8533/rtl/glu_sync.sv",
      "build/src_8533/rtl/glu_reset_sync.sv",
      "build/src_8533/rtl/glu_sram_256x128.sv",
      "build/src_8533/rtl/glu_smem_fill.sv",
      "build/src_8533/rtl/glu_smem_queue.sv",
      "build/src_8533/rtl/glu_smem_arbiter.sv",
      "build/src_8533/rtl/glu_smem_bank.sv",
      "build/src_8533/rtl/glu_smem_lane.sv",
      "build/src_8533/rtl/glu_smem.sv",
      "build/src_8533/rtl/glu_ahb_csr.sv",
      "build/src_8533/rtl/glu_ctrl_cdc.sv",
      "build/src_8533/rtl/glu_status_cdc.sv",
      "build/src_8533/rtl/glu.sv",
      "build/src_8533/tb/glu_ref_model.sv",
      "build/src_8533/tb/glu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_loader0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=formats",
      "+test=fills",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=enable",
      "+test=csr",
      "+test=order",
      "+test=random_mix",
      "+test=ahb_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src_8533/tb/glu_ref_model.sv",
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
