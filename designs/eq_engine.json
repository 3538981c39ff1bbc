{
  "top": "eq_engine",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_acc_ram.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_in_buf.sv",
    "rtl/eq_tap_bank.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_dfe.sv",
    "rtl/eq_eepp.sv",
    "rtl/eq_out_buf.sv",
    "rtl/eq_grad.sv",
    "rtl/eq_mbist.sv",
    "rtl/eq_acc.sv",
    "rtl/eq_engine.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "leshan_eq_tb",
    "instance": "dut.u_engine0",
    "files": [
      "rtl/eq_sync.sv",
      "rtl/eq_rst_sync.sv",
      "rtl/eq_dft_ctrl.sv",
      "rtl/eq_ring_node.sv",
      "rtl/eq_ring_bridge.sv",
      "rtl/eq_revision.sv",
      "rtl/eq_csr.sv",
      "rtl/eq_dist.sv",
      "rtl/eq_coll.sv",
      "rtl/eq_adapt.sv",
      "rtl/leshan_eq.sv",
      "tb/eq_model_pkg.sv",
      "tb/eq_sram_fault_pkg.sv",
      "tb/leshan_eq_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overflow",
      "+test=adapt",
      "+test=bist",
      "+test=bist_fault",
      "+test=epoch_change",
      "+test=reset_access",
      "+test=short_reset",
      "+test=post_cursor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eq_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_engine/config.mk",
    "sdc": [
      "constraints/eq_engine.sdc"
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
