{
  "top": "lir_top",
  "files": [
    "rtl/lir_pipe_pkg.sv",
    "rtl/lir_clock_gate.sv",
    "rtl/lir_counters.sv",
    "rtl/lir_hash.sv",
    "rtl/lir_lookup.sv",
    "rtl/lir_meter.sv",
    "rtl/lir_pipe.sv",
    "rtl/lir_pipe_control.sv",
    "rtl/lir_pipe_input.sv",
    "rtl/lir_ram_1r1w.sv",
    "rtl/lir_ram_sp.sv",
    "rtl/lir_reset_sync.sv",
    "rtl/lir_ring_buffer.sv",
    "rtl/lir_ring_crossing.sv",
    "rtl/lir_ring_node.sv",
    "rtl/lir_root.sv",
    "rtl/lir_sync.sv",
    "rtl/lir_time_base.sv",
    "rtl/lir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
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
    "top": "lir_top_tb",
    "files": [
      "tb/lir_tb_pkg.sv",
      "tb/lir_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=forward",
      "+test=reset_state",
      "+test=ring_multi",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=ctrl_rate",
      "+test=ring_stream",
      "+test=refresh_round",
      "+test=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lir_model.py",
  "macros": [
    "lir_pipe",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lir_top.tcl",
    "sdc": [
      "constraints/lir_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}