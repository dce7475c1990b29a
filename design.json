{
  "top": "uop_cache",
  "files": [
    "rtl/uop_pkg.sv",
    "rtl/uop_sync.sv",
    "rtl/uop_reset_sync.sv",
    "rtl/uop_clock_gate.sv",
    "rtl/uop_data_ram.sv",
    "rtl/uop_meta_ram.sv",
    "rtl/uop_data_collar.sv",
    "rtl/uop_meta_collar.sv",
    "rtl/uop_bank.sv",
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
    "rtl/uop_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uop_cache_tb",
    "files": [
      "tb/uop_model.sv",
      "tb/uop_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict +no_access_after_ns=2000",
      "+test=redirect",
      "+test=idle +no_access_after_ns=100",
      "+test=one_window",
      "+test=misses",
      "+test=stream +seed=1",
      "+test=parity +meta_parity_fault=u_bank2.u_meta0",
      "+test=resets",
      "+test=ahb",
      "+test=tap +ram_fault=u_bank5.u_meta1",
      "+test=bist_fail +ram_fault=u_ram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/uop_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "uop_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uop_cache/config.mk",
    "sdc": [
      "constraints/uop_cache_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
