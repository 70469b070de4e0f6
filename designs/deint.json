{
  "top": "deint",
  "files": [
    "rtl/deint_pkg.sv",
    "rtl/deint_clock_gate.sv",
    "rtl/deint_sram.sv",
    "rtl/deint_banks.sv",
    "rtl/deint_write_queue.sv",
    "rtl/deint_write_split.sv",
    "rtl/deint_write_issue.sv",
    "rtl/deint_write_engine.sv",
    "rtl/deint_side_control.sv",
    "rtl/deint_read_seek.sv",
    "rtl/deint_read_pointer.sv",
    "rtl/deint_read_bank_queue.sv",
    "rtl/deint_read_arbiter.sv",
    "rtl/deint_read_lane_select.sv",
    "rtl/deint_read_reorder.sv",
    "rtl/deint_read.sv",
    "rtl/deint_slice.sv",
    "rtl/deint_reset_sync.sv",
    "rtl/deint_data_register.sv",
    "rtl/deint_stage.sv",
    "rtl/deint_skid_register.sv",
    "rtl/deint_distributor.sv",
    "rtl/deint_allocator.sv",
    "rtl/deint_crossbar.sv",
    "rtl/deint_regs.sv",
    "rtl/deint_counters.sv",
    "rtl/deint.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axil_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deint_tb",
    "files": [
      "tb/deint_tb_pkg.sv",
      "tb/deint_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=repetition",
      "+test=bubbles",
      "+test=order",
      "+test=slices",
      "+test=harsh",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers",
      "+test=errors",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeram7_128x64",
    "deint_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deint/config.mk",
    "sdc": [
      "flow/deint/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_llr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
