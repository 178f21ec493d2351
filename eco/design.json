{
  "top": "blustery_tcn",
  "files": [
    "build/eco/src/rtl/tcn_clock_gate.v",
    "build/eco/src/rtl/tcn_sync.v",
    "build/eco/src/rtl/tcn_reset_sync.v",
    "build/eco/src/rtl/tcn_sram_256x256.v",
    "build/eco/src/rtl/tcn_sram_256x64.v",
    "build/eco/src/rtl/tcn_window.v",
    "build/eco/src/rtl/tcn_overlap_add.v",
    "build/eco/src/rtl/tcn_regport.v",
    "build/eco/src/rtl/tcn_weight_store.v",
    "build/eco/src/rtl/tcn_prefix_adder.v",
    "build/eco/src/rtl/tcn_mac_array.v",
    "build/eco/src/rtl/tcn_requantizer.v",
    "build/eco/src/rtl/tcn_tap_gather.v",
    "build/eco/src/rtl/tcn_drain.v",
    "build/eco/src/rtl/tcn_buffer_ports.v",
    "build/eco/src/rtl/tcn_control.v",
    "build/eco/src/rtl/tcn_sequencer.v",
    "build/eco/src/rtl/blustery_tcn.v"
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
      "build/eco/src/tb/blustery_tcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/tcn_model.py",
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
