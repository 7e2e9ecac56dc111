{
  "top": "emuwren_ord",
  "files": [
    "rtl/ord_pkg.sv",
    "rtl/ord_sync.sv",
    "rtl/ord_clock_gate.sv",
    "rtl/ord_clock_or.sv",
    "rtl/ord_clock_mux.sv",
    "rtl/ord_reset_sync.sv",
    "rtl/ord_clock_switch.sv",
    "rtl/ord_sram_256x128.sv",
    "rtl/ord_sram_256x32.sv",
    "rtl/ord_ingress_port.sv",
    "rtl/ord_ingress_arbiter.sv",
    "rtl/ord_rob_bank.sv",
    "rtl/ord_rob.sv",
    "rtl/ord_revision_cell.sv",
    "rtl/ord_config.sv",
    "rtl/ord_window.sv",
    "rtl/ord_visibility.sv",
    "rtl/ord_egress.sv",
    "rtl/emuwren_ord.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_g6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk_g5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emuwren_ord_tb",
    "files": [
      "tb/ord_tb_pkg.sv",
      "tb/emuwren_ord_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering_stalls,order_random",
      "+test=flags_messages",
      "+test=ack_withheld",
      "+test=config_remap,order_ctrl",
      "+test=reorder_wrap,latency_ports",
      "+test=window_full,latency_claimed_pairs,bank_forced_write",
      "+test=completion_chain,latency_two_ports,latency_far_writes",
      "+test=mode_switch",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=range_underflow,ingress_gap,ingress_gap_switch,ingress_two_valids,ingress_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/emuwren_ord_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/emuwren_ord.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
