{
  "top": "mdet",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_symbols +then=static_channel",
      "+test=constellations +then=static_channel_256",
      "+test=config_change +then=large_channel_4096",
      "+test=malformed +then=turning_channel",
      "+test=core_reset",
      "+test=ring_reset +then=small_channel",
      "+test=backpressure +then=static_channel_4096",
      "+test=noisy +then=frontier_cut",
      "+test=ring_window +then=walking_channel_4096",
      "+test=tracked_config",
      "+test=long_symbol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdet_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/sim/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/sim/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "rtl/sim/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/mdet_func.sdc",
      "flow/constraints/mdet_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designs of High-Quality MIMO Detection and Precoding Processors for MIMO-OFDM Systems (thesis)",
      "Configurable Joint Detection Algorithm for MIMO Wireless Communication System (paper)"
    ]
  }
}
