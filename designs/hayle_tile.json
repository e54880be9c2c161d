{
  "top": "hayle_tile",
  "files": [
    "rtl/hayle_pkg.sv",
    "rtl/hayle_clock_gate.sv",
    "rtl/hayle_nibble_multiplier.sv",
    "rtl/hayle_outlier_mac.sv",
    "rtl/hayle_lane.sv",
    "rtl/hayle_drain.sv",
    "rtl/hayle_tile.sv"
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
  "bench": {
    "top": "hayle_gemm_tb",
    "files": [
      "rtl/hayle_activation_memory.sv",
      "rtl/hayle_bist.sv",
      "rtl/hayle_code_memory.sv",
      "rtl/hayle_control.sv",
      "rtl/hayle_crossing.sv",
      "rtl/hayle_gemm.sv",
      "rtl/hayle_ingest.sv",
      "rtl/hayle_order_tracker.sv",
      "rtl/hayle_outlier_bus.sv",
      "rtl/hayle_partial_memory.sv",
      "rtl/hayle_queue.sv",
      "rtl/hayle_registers.sv",
      "rtl/hayle_reset_sync.sv",
      "rtl/hayle_result_unit.sv",
      "rtl/hayle_sequencer.sv",
      "rtl/hayle_skid_buffer.sv",
      "rtl/hayle_sram_256x128.sv",
      "rtl/hayle_sram_256x64.sv",
      "rtl/hayle_strip_buffer.sv",
      "rtl/hayle_sync.sv",
      "rtl/hayle_table_memory.sv",
      "rtl/hayle_tap.sv",
      "tb/hayle_model.sv",
      "tb/hayle_gemm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +watchdog_us=40",
      "+test=short +watchdog_us=60",
      "+test=long +watchdog_us=80",
      "+test=random +seed=1 +watchdog_us=100",
      "+test=random +seed=2 +watchdog_us=100",
      "+test=random +seed=3 +fabric_period_ns=2.507 +watchdog_us=100",
      "+test=flow +seed=4 +watchdog_us=60",
      "+test=flow +seed=5 +watchdog_us=60",
      "+test=reset_alone +seed=6 +watchdog_us=80",
      "+test=reset_sweep +seed=7 +watchdog_us=200",
      "+test=requests +seed=8 +watchdog_us=100",
      "+test=ahb +watchdog_us=20"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/hayle_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hayle_tile/config.mk",
    "sdc": [
      "constraints/hayle_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
