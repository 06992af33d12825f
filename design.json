{
  "top": "pmh",
  "files": [
    "rtl/pmh_pkg.sv",
    "rtl/pmh_sync.sv",
    "rtl/pmh_reset_sync.sv",
    "rtl/pmh_clock_gate.sv",
    "rtl/pmh_sram_256x128.sv",
    "rtl/pmh_sram_64x256.sv",
    "rtl/pmh_psc.sv",
    "rtl/pmh_req_port.sv",
    "rtl/pmh_req_decode.sv",
    "rtl/pmh_context.sv",
    "rtl/pmh_walk_slots.sv",
    "rtl/pmh_scheduler.sv",
    "rtl/pmh_entry_check.sv",
    "rtl/pmh_mem_port.sv",
    "rtl/pmh_fill_port.sv",
    "rtl/pmh_apb.sv",
    "rtl/pmh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pmh_tb",
    "files": [
      "tb/pmh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=faults +fill_ready=70 +buffers=5 +seed=11",
      "+test=hypervisor +ooo +seed=5",
      "+test=workload",
      "+test=latency +then=restart_order",
      "+test=invalidate +latency=4",
      "+test=backpressure +fill_ready=80 +seed=3 +then=cold_walk",
      "+test=errors +then=ack_stream",
      "+test=core_reset +then=reset_request",
      "+test=apb_reset",
      "+test=workload4k",
      "+test=stress +case=workload4k +ooo +fill_ready=60 +buffers=2 +latency=24 +in_flight=16 +max_latency=1500 +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/pmh_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_translation",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
