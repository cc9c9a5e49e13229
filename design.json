{
  "top": "mds",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/skid_buffer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/sram_128x64.sv",
    "rtl/config_regs.sv",
    "rtl/ahb_bridge.sv",
    "rtl/event_control.sv",
    "rtl/cluster_writer.sv",
    "rtl/muon_propagator.sv",
    "rtl/bank_port.sv",
    "rtl/distance_unit.sv",
    "rtl/search.sv",
    "rtl/energy_update.sv",
    "rtl/readout.sv",
    "rtl/mds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mds_tb",
    "files": [
      "tb/mds_bench.sv",
      "tb/mds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=events",
      "+test=extremes",
      "+test=midconfig",
      "+test=saturate",
      "+test=ahb +seed=4",
      "+test=compute_reset +seed=1",
      "+test=fabric_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=random +case=random_1 +seed=6",
      "+test=random +case=random_2 +seed=7 +hclk_ps=2503"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mds_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mds.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
