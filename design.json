{
  "top": "emuwren_csb",
  "files": [
    "rtl/common/csb_pkg.sv",
    "rtl/common/csb_clock_gate.sv",
    "rtl/common/csb_sync.sv",
    "rtl/common/csb_reset_sync.sv",
    "rtl/slice/csb_sram_tp128x64.sv",
    "rtl/slice/csb_sram_sp256x128.sv",
    "rtl/slice/csb_slice_queue.sv",
    "rtl/slice/csb_pending_table.sv",
    "rtl/slice/csb_state_pipe.sv",
    "rtl/slice/csb_data_path.sv",
    "rtl/slice/csb_formatter.sv",
    "rtl/slice/csb_slice_regs.sv",
    "rtl/slice/csb_slice.sv",
    "rtl/top/csb_msg_ingress.sv",
    "rtl/top/csb_data_ingress.sv",
    "rtl/top/csb_dispatch.sv",
    "rtl/top/csb_report_merger.sv",
    "rtl/top/csb_reg_port.sv",
    "rtl/top/csb_core_regs.sv",
    "rtl/top/emuwren_csb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emuwren_csb_tb",
    "files": [
      "tb/emuwren_csb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=errors",
      "+test=crossed",
      "+test=table_fill",
      "+test=ch0_throttle",
      "+test=report_storm",
      "+test=resets",
      "+test=leaks",
      "+test=workload",
      "+test=window",
      "+test=order",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/csb_model.py",
  "macros": [
    "csb_slice",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/emuwren_csb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msgs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}