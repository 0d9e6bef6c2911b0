{
  "top": "lir_pipe",
  "files": [
    "rtl/lir_pipe_pkg.sv",
    "rtl/lir_clock_gate.sv",
    "rtl/lir_hash.sv",
    "rtl/lir_lookup.sv",
    "rtl/lir_meter.sv",
    "rtl/lir_pipe.sv",
    "rtl/lir_pipe_control.sv",
    "rtl/lir_pipe_input.sv",
    "rtl/lir_ram_1r1w.sv",
    "rtl/lir_ram_sp.sv",
    "rtl/lir_ring_buffer.sv",
    "rtl/lir_ring_crossing.sv",
    "rtl/lir_ring_node.sv",
    "rtl/lir_sync.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lir_pipe_tb",
    "files": [
      "tb/lir_tb_pkg.sv",
      "tb/lir_pipe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=forward",
      "+test=wrap",
      "+test=resets",
      "+test=ring",
      "+test=lookup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lir_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lir_pipe.tcl",
    "sdc": [
      "constraints/lir_pipe.sdc"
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