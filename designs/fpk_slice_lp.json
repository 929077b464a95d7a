{
  "top": "fpk_slice",
  "files": [
    "build/fpk_slice_lp/src/rtl/fpk_pkg.sv",
    "build/fpk_slice_lp/src/rtl/fpk_clock_gate.sv",
    "build/fpk_slice_lp/src/rtl/fpk_check_enable.sv",
    "build/fpk_slice_lp/src/rtl/fpk_owner_ram.sv",
    "build/fpk_slice_lp/src/rtl/fpk_intake.sv",
    "build/fpk_slice_lp/src/rtl/fpk_claim.sv",
    "build/fpk_slice_lp/src/rtl/fpk_inflight.sv",
    "build/fpk_slice_lp/src/rtl/fpk_wb_check.sv",
    "build/fpk_slice_lp/src/rtl/fpk_kill_queue.sv",
    "build/fpk_slice_lp/src/rtl/fpk_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpk_tb",
    "files": [
      "build/fpk_slice_lp/src/rtl/fpk_clock_reset.sv",
      "build/fpk_slice_lp/src/rtl/fpk_event_counter.sv",
      "build/fpk_slice_lp/src/rtl/fpk_order_fifo.sv",
      "build/fpk_slice_lp/src/rtl/fpk_item_queue.sv",
      "build/fpk_slice_lp/src/rtl/fpk_verdict_fifo.sv",
      "build/fpk_slice_lp/src/rtl/fpk_quad_dist.sv",
      "build/fpk_slice_lp/src/rtl/fpk_kill_merge.sv",
      "build/fpk_slice_lp/src/rtl/fpk_wb_order.sv",
      "build/fpk_slice_lp/src/rtl/fpk_regs.sv",
      "build/fpk_slice_lp/src/rtl/fpk_top.sv",
      "build/fpk_slice_lp/src/tb/fpk_tb_pkg.sv",
      "build/fpk_slice_lp/src/tb/fpk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 27,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=same_location",
      "+test=age_wrap",
      "+test=ready_stalls",
      "+test=table_full",
      "+test=uneven_kills",
      "+test=kill_vs_verdict",
      "+test=reset,credit_after_reset",
      "+test=kill_credits,credit_excess_full,credit_excess_pair,credit_excess_kills,credit_excess_late",
      "+test=registers,credit_excess_clear",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fpk_slice_lp/src/model/fpk_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fpk_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
