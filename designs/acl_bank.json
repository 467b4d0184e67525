{
  "top": "acl_bank",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_bank.sv",
    "rtl/acl_bank_entry.sv",
    "rtl/acl_bank_fill.sv",
    "rtl/acl_bank_select.sv",
    "rtl/acl_bank_ram.sv",
    "rtl/acl_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_engine_tb",
    "files": [
      "rtl/acl_action_ram.sv",
      "rtl/acl_ahb_slave.sv",
      "rtl/acl_engine.sv",
      "rtl/acl_event_counter.sv",
      "rtl/acl_frontend.sv",
      "rtl/acl_indirection.sv",
      "rtl/acl_merge.sv",
      "rtl/acl_pointer_ram.sv",
      "rtl/acl_reset_sync.sv",
      "rtl/acl_secded_dec.sv",
      "rtl/acl_secded_enc.sv",
      "rtl/acl_sync.sv",
      "rtl/acl_update.sv",
      "rtl/acl_update_core.sv",
      "rtl/acl_update_handshake.sv",
      "rtl/acl_update_inject.sv",
      "rtl/acl_update_pair.sv",
      "rtl/acl_update_register.sv",
      "model/acl_model.sv",
      "tb/acl_tb_pkg.sv",
      "tb/acl_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=capacity",
      "+test=update",
      "+test=banks",
      "+test=pending",
      "+test=ecc",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=protocol",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/acl_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_bank/config.mk",
    "sdc": [
      "constraints/acl_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
