{
  "top": "armavir_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/ack_crossbar.sv",
    "rtl/ack_port.sv",
    "rtl/armavir_rte.sv",
    "rtl/child_window_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_unit.sv",
    "rtl/count_bank.sv",
    "rtl/error_counter.sv",
    "rtl/ingress_decoder.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_expander.sv",
    "rtl/regfile_child_bank.sv",
    "rtl/regfile_count_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/retire.sv",
    "rtl/sram_context_table.sv",
    "rtl/sram_parent_table.sv",
    "rtl/tree_lookup.sv",
    "rtl/upstream_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "armavir_rte_tb",
    "files": [
      "tb/models/macro_monitor_pkg.sv",
      "tb/rte_tb_if.sv",
      "tb/rte_tb_pkg.sv",
      "tb/rte_env_pkg.sv",
      "tb/armavir_rte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config",
      "+test=fanout",
      "+test=backpressure",
      "+test=acks",
      "+test=flush",
      "+test=timeout",
      "+test=reset",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rte_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/armavir_rte_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
