{
  "top": "derrick_mhx",
  "files": [
    "rtl/mhx_pkg.sv",
    "rtl/derrick_mhx.sv",
    "rtl/mhx_axil_slave.sv",
    "rtl/mhx_checker.sv",
    "rtl/mhx_clock_gate.sv",
    "rtl/mhx_config_register.sv",
    "rtl/mhx_conflict_table.sv",
    "rtl/mhx_event_counter.sv",
    "rtl/mhx_expander.sv",
    "rtl/mhx_failure_log.sv",
    "rtl/mhx_golden.sv",
    "rtl/mhx_golden_bank.sv",
    "rtl/mhx_golden_xbar.sv",
    "rtl/mhx_host_gen.sv",
    "rtl/mhx_issue_arb.sv",
    "rtl/mhx_link_port.sv",
    "rtl/mhx_regs.sv",
    "rtl/mhx_reset_sync.sv",
    "rtl/mhx_run_control.sv",
    "rtl/mhx_sram_128x64.sv",
    "rtl/mhx_tag_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "derrick_mhx_tb",
    "files": [
      "tb/mhx_tb_pkg.sv",
      "tb/mhx_tests_pkg.sv",
      "tb/mhx_axil_driver.sv",
      "tb/mhx_device_model.sv",
      "tb/derrick_mhx_tb.sv"
    ],
    "inc": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=strides",
      "+test=latency120",
      "+test=conflict,conflict_fairness,conflict_finished_owner",
      "+test=faults",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=commands",
      "+test=regs,shared_base_reset",
      "+test=timeout_shared,init_quarantine,init_held_credits",
      "+test=windows_key",
      "+test=credit_skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mhx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/derrick_mhx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
