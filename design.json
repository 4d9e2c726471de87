{
  "top": "ct_slice",
  "files": [
    "rtl/ct_pkg.sv",
    "rtl/ct_apb_side.sv",
    "rtl/ct_bucket_state.sv",
    "rtl/ct_clock_gate.sv",
    "rtl/ct_entry_info_ram.sv",
    "rtl/ct_entry_key_ram.sv",
    "rtl/ct_forward.sv",
    "rtl/ct_hash.sv",
    "rtl/ct_init.sv",
    "rtl/ct_queue.sv",
    "rtl/ct_quota.sv",
    "rtl/ct_quota_ram.sv",
    "rtl/ct_regs.sv",
    "rtl/ct_request_in.sv",
    "rtl/ct_select.sv",
    "rtl/ct_slice.sv",
    "rtl/ct_status_ram.sv",
    "rtl/ct_sync.sv",
    "rtl/ct_way.sv",
    "rtl/ct_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ct_slice_tb",
    "files": [
      "rtl/macros/fakeram7_256x32.v",
      "rtl/macros/fakeram_256x128.v",
      "rtl/macros/fakeram_256x64.v",
      "rtl/macros/fakeregfile_128x64.v",
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/ct_slice_tb_pkg.sv",
      "tb/ct_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=same_bucket",
      "+test=own_oldest",
      "+test=fairness",
      "+test=phase",
      "+test=resets",
      "+test=age",
      "+test=backpressure",
      "+test=apb_traffic",
      "+test=table",
      "+test=quota"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ct_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ct_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
