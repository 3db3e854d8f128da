{
  "top": "nardoo_mcb",
  "files": [
    "rtl/mcb_pkg.sv",
    "rtl/mcb_sync.sv",
    "rtl/mcb_reset_sync.sv",
    "rtl/mcb_clock_gate.sv",
    "rtl/mcb_buffer_ram.sv",
    "rtl/mcb_acm_ram.sv",
    "rtl/mcb_ingress.sv",
    "rtl/mcb_buffer.sv",
    "rtl/mcb_read_xbar.sv",
    "rtl/mcb_desc_queue.sv",
    "rtl/mcb_frag_alloc.sv",
    "rtl/mcb_scheduler.sv",
    "rtl/mcb_acm_table.sv",
    "rtl/mcb_pack_engine.sv",
    "rtl/mcb_out_xbar.sv",
    "rtl/mcb_apb.sv",
    "rtl/mcb_counter.sv",
    "rtl/mcb_regs.sv",
    "rtl/nardoo_mcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711112,
      "target_ns": 0.711112
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nardoo_mcb_tb",
    "files": [
      "tb/mcb_ref_pkg.sv",
      "tb/nardoo_mcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle_fill",
      "+test=backlog",
      "+test=small_frames",
      "+test=midline",
      "+test=paced",
      "+test=acm_apb",
      "+test=corners",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mcb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nardoo_mcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
