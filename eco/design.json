{
  "top": "mru_top",
  "files": [
    "build/eco/src/rtl/mru_pkg.sv",
    "build/eco/src/rtl/port/mru_crc_pkg.sv",
    "build/eco/src/rtl/common/mru_tie_pair.sv",
    "build/eco/src/rtl/common/mru_clock_gate.sv",
    "build/eco/src/rtl/common/mru_clock_mux.sv",
    "build/eco/src/rtl/common/mru_reset_sync.sv",
    "build/eco/src/rtl/common/mru_clock_divider.sv",
    "build/eco/src/rtl/port/mru_rx_credit.sv",
    "build/eco/src/rtl/port/mru_ingress.sv",
    "build/eco/src/rtl/port/mru_group_table.sv",
    "build/eco/src/rtl/port/mru_egress.sv",
    "build/eco/src/rtl/port/mru_port.sv",
    "build/eco/src/rtl/top/mru_secded_encode.sv",
    "build/eco/src/rtl/top/mru_secded_decode.sv",
    "build/eco/src/rtl/top/mru_cell_bank.sv",
    "build/eco/src/rtl/top/mru_descriptor_store.sv",
    "build/eco/src/rtl/top/mru_age_weight.sv",
    "build/eco/src/rtl/top/mru_input.sv",
    "build/eco/src/rtl/top/mru_sched_grant.sv",
    "build/eco/src/rtl/top/mru_sched_accept.sv",
    "build/eco/src/rtl/top/mru_scheduler.sv",
    "build/eco/src/rtl/top/mru_crossbar.sv",
    "build/eco/src/rtl/top/mru_axi_slave.sv",
    "build/eco/src/rtl/top/mru_cfg_bridge.sv",
    "build/eco/src/rtl/top/mru_div_reset_pipeline.sv",
    "build/eco/src/rtl/top/mru_slot_phase.sv",
    "build/eco/src/rtl/top/mru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
      "build/eco/src/tb/mru_tb_pkg.sv",
      "build/eco/src/tb/mru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multicast +seed=1",
      "+test=errors +seed=1",
      "+test=backpressure +seed=1",
      "+test=r2 +seed=1",
      "+test=age_wrap +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_cell +seed=1",
      "+test=reset_cfg_div +seed=1",
      "+test=reset_min +seed=1",
      "+test=axi +seed=1",
      "+test=phase +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mru_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "mru_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mru_top/flow.mk",
    "sdc": [
      "constraints/mru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
