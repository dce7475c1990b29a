{
  "top": "uop_bank",
  "files": [
    "rtl/uop_pkg.sv",
    "rtl/uop_clock_gate.sv",
    "rtl/uop_data_ram.sv",
    "rtl/uop_meta_ram.sv",
    "rtl/uop_data_collar.sv",
    "rtl/uop_meta_collar.sv",
    "rtl/uop_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uop_cache_tb",
    "files": [
      "rtl/uop_sync.sv",
      "rtl/uop_reset_sync.sv",
      "rtl/uop_ahb_slave.sv",
      "rtl/uop_ctrl_regs.sv",
      "rtl/uop_ctrl.sv",
      "rtl/uop_bist_seq.sv",
      "rtl/uop_tap.sv",
      "rtl/uop_fetch_queue.sv",
      "rtl/uop_pointer_select.sv",
      "rtl/uop_issue.sv",
      "rtl/uop_response_xbar.sv",
      "rtl/uop_check.sv",
      "rtl/uop_align.sv",
      "rtl/uop_fill_dist.sv",
      "rtl/uop_credit.sv",
      "rtl/uop_cache.sv",
      "tb/uop_model.sv",
      "tb/uop_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=conflict +no_access_after_ns=2000",
      "+test=redirect",
      "+test=idle +no_access_after_ns=100",
      "+test=one_window",
      "+test=misses",
      "+test=stream +seed=1",
      "+test=parity +meta_parity_fault=u_meta0.u_ram",
      "+test=resets",
      "+test=ahb",
      "+test=tap +ram_fault=u_meta1.u_ram",
      "+test=bist_fail +ram_fault=u_ram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uop_bank/config.mk",
    "sdc": [
      "constraints/uop_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
