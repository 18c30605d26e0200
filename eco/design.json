{
  "top": "tcx",
  "files": [
    "build/eco2/src/rtl/tcx_sync.sv",
    "build/eco2/src/rtl/tcx_reset_sync.sv",
    "build/eco2/src/rtl/tcx_clock_gate.sv",
    "build/eco2/src/rtl/tcx_ram_64x64.sv",
    "build/eco2/src/rtl/tcx_ram_128x64.sv",
    "build/eco2/src/rtl/tcx_ingest.sv",
    "build/eco2/src/rtl/tcx_ingress_buffer.sv",
    "build/eco2/src/rtl/tcx_calendar.sv",
    "build/eco2/src/rtl/tcx_scheduler.sv",
    "build/eco2/src/rtl/tcx_context.sv",
    "build/eco2/src/rtl/tcx_transcoder.sv",
    "build/eco2/src/rtl/tcx_crc.sv",
    "build/eco2/src/rtl/tcx_egress.sv",
    "build/eco2/src/rtl/tcx_counters.sv",
    "build/eco2/src/rtl/tcx_regs.sv",
    "build/eco2/src/rtl/tcx_ring_cdc.sv",
    "build/eco2/src/rtl/tcx_ring.sv",
    "build/eco2/src/rtl/tcx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcx_tb",
    "files": [
      "build/eco2/src/model/tcx_model_pkg.sv",
      "build/eco2/src/tb/tcx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=distance",
      "+test=mixes",
      "+test=switch",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors +regfile_preset=u_counters.g_ram,17000,5,fffffffefffffff8",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=clients"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcx_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
