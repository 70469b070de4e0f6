{
  "top": "deint_slice",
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
    "rtl/deint_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "deint_tb",
    "files": [
      "rtl/deint_reset_sync.sv",
      "rtl/deint_data_register.sv",
      "rtl/deint_stage.sv",
      "rtl/deint_distributor.sv",
      "rtl/deint_allocator.sv",
      "rtl/deint_crossbar.sv",
      "rtl/deint_regs.sv",
      "rtl/deint_counters.sv",
      "rtl/deint.sv",
      "tb/deint_tb_pkg.sv",
      "tb/deint_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deint_slice/config.mk",
    "sdc": [
      "flow/deint_slice/func.sdc"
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
