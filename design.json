{
  "top": "blustery_tcn",
  "files": [
    "rtl/tcn_clock_gate.v",
    "rtl/tcn_sync.v",
    "rtl/tcn_reset_sync.v",
    "rtl/tcn_sram_256x256.v",
    "rtl/tcn_sram_256x64.v",
    "rtl/tcn_window.v",
    "rtl/tcn_overlap_add.v",
    "rtl/tcn_regport.v",
    "rtl/tcn_weight_store.v",
    "rtl/tcn_prefix_adder.v",
    "rtl/tcn_mac_array.v",
    "rtl/tcn_requantizer.v",
    "rtl/tcn_tap_gather.v",
    "rtl/tcn_drain.v",
    "rtl/tcn_buffer_ports.v",
    "rtl/tcn_control.v",
    "rtl/tcn_sequencer.v",
    "rtl/blustery_tcn.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "blustery_tcn_tb",
    "files": [
      "tb/blustery_tcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stall",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=load_reset",
      "+test=registers",
      "+test=reload",
      "+test=disable",
      "+test=arith",
      "+test=spread",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcn_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/blustery_tcn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
