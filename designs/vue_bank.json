{
  "top": "vue_bank",
  "files": [
    "rtl/vue_pkg.sv",
    "rtl/vue_bank.sv",
    "rtl/vue_bank_cache.sv",
    "rtl/vue_bank_control.sv",
    "rtl/vue_bank_ports.sv",
    "rtl/vue_bank_queue.sv",
    "rtl/vue_bank_reduce.sv",
    "rtl/vue_bank_rmw.sv",
    "rtl/vue_bank_victims.sv",
    "rtl/vue_sram.sv",
    "rtl/vue_clock_gate.sv",
    "rtl/vue_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vue_tb",
    "files": [
      "rtl/vue_pkg.sv",
      "rtl/vue.sv",
      "rtl/vue_apb_reset.sv",
      "rtl/vue_apb_slave.sv",
      "rtl/vue_arbiter.sv",
      "rtl/vue_bank_link.sv",
      "rtl/vue_control.sv",
      "rtl/vue_core_reset.sv",
      "rtl/vue_counters.sv",
      "rtl/vue_crossbar.sv",
      "rtl/vue_drain.sv",
      "rtl/vue_drain_output.sv",
      "rtl/vue_drain_stage.sv",
      "rtl/vue_event_counter.sv",
      "rtl/vue_head.sv",
      "rtl/vue_ingress.sv",
      "rtl/vue_reg_core.sv",
      "rtl/vue_reset_sync.sv",
      "rtl/vue_skid.sv",
      "tb/vue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 22,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=min_hot",
      "+test=stride",
      "+test=drain",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cache_oldest",
      "+test=saturate",
      "+test=fairness"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vue_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vue_bank/config.mk",
    "sdc": [
      "constraints/vue_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
