{
  "top": "mru_port",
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
    "rtl/port/mru_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "div_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "datapath_flush",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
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
      "rtl/top/mru_top.sv",
      "tb/mru_tb_pkg.sv",
      "tb/mru_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mru_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mru_port/flow.mk",
    "sdc": [
      "constraints/mru_port.func.sdc"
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