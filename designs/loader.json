{
  "top": "glu_loader",
  "files": [
    "rtl/glu_pkg.sv",
    "rtl/glu_clock_gate.sv",
    "rtl/glu_loader_dedup.sv",
    "rtl/glu_loader_accept.sv",
    "rtl/glu_loader_request.sv",
    "rtl/glu_loader_buffer.sv",
    "rtl/glu_loader_output.sv",
    "rtl/glu_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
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
      "rtl/glu_sync.sv",
      "rtl/glu_reset_sync.sv",
      "rtl/glu_sram_256x128.sv",
      "rtl/glu_smem_fill.sv",
      "rtl/glu_smem_queue.sv",
      "rtl/glu_smem_arbiter.sv",
      "rtl/glu_smem_bank.sv",
      "rtl/glu_smem_lane.sv",
      "rtl/glu_smem.sv",
      "rtl/glu_ahb_csr.sv",
      "rtl/glu_ctrl_cdc.sv",
      "rtl/glu_status_cdc.sv",
      "rtl/glu.sv",
      "tb/glu_ref_model.sv",
      "tb/glu_tb.sv"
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
      "+test=random_mix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/glu_ref_model.sv",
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
