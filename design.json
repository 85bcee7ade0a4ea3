{
  "top": "digne_lpm",
  "files": [
    "rtl/lpm_sync.v",
    "rtl/lpm_reset_sync.v",
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_sram.v",
    "rtl/lpm_dispatch.v",
    "rtl/lpm_lane.v",
    "rtl/lpm_request.v",
    "rtl/lpm_bank_arbiter.v",
    "rtl/lpm_crossbar.v",
    "rtl/lpm_result.v",
    "rtl/lpm_alloc.v",
    "rtl/lpm_update.v",
    "rtl/lpm_ahb_port.v",
    "rtl/lpm_regs.v",
    "rtl/digne_lpm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "digne_lpm_tb",
    "files": [
      "tb/digne_lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=dr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full",
      "+test=full_default",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_fabric_ready",
      "+test=ahb",
      "+test=workload",
      "+test=order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/digne_lpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_lookup",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
