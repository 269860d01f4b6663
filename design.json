{
  "top": "mru_top",
  "files": [
    "rtl/mru_pkg.sv",
    "rtl/port/mru_crc_pkg.sv",
    "rtl/common/mru_clock_gate.sv",
    "rtl/common/mru_clock_mux.sv",
    "rtl/common/mru_reset_sync.sv",
    "rtl/common/mru_clock_divider.sv",
    "rtl/port/mru_rx_credit.sv",
    "rtl/port/mru_ingress.sv",
    "rtl/port/mru_group_table.sv",
    "rtl/port/mru_egress.sv",
    "rtl/port/mru_port.sv",
    "rtl/top/mru_secded_encode.sv",
    "rtl/top/mru_secded_decode.sv",
    "rtl/top/mru_cell_bank.sv",
    "rtl/top/mru_descriptor_store.sv",
    "rtl/top/mru_age_weight.sv",
    "rtl/top/mru_input.sv",
    "rtl/top/mru_sched_grant.sv",
    "rtl/top/mru_sched_accept.sv",
    "rtl/top/mru_scheduler.sv",
    "rtl/top/mru_crossbar.sv",
    "rtl/top/mru_axi_slave.sv",
    "rtl/top/mru_cfg_bridge.sv",
    "rtl/top/mru_div_reset_pipeline.sv",
    "rtl/top/mru_slot_phase.sv",
    "rtl/top/mru_top.sv"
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
      "tb/mru_tb_pkg.sv",
      "tb/mru_tb.sv"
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
  "model": "model/mru_model.py",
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