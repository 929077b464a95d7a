{
  "top": "fpk_top",
  "files": [
    "rtl/fpk_pkg.sv",
    "rtl/fpk_clock_gate.sv",
    "rtl/fpk_check_enable.sv",
    "rtl/fpk_owner_ram.sv",
    "rtl/fpk_intake.sv",
    "rtl/fpk_claim.sv",
    "rtl/fpk_inflight.sv",
    "rtl/fpk_wb_check.sv",
    "rtl/fpk_kill_queue.sv",
    "rtl/fpk_slice.sv",
    "rtl/fpk_clock_reset.sv",
    "rtl/fpk_event_counter.sv",
    "rtl/fpk_order_fifo.sv",
    "rtl/fpk_item_queue.sv",
    "rtl/fpk_verdict_fifo.sv",
    "rtl/fpk_quad_dist.sv",
    "rtl/fpk_kill_merge.sv",
    "rtl/fpk_wb_order.sv",
    "rtl/fpk_regs.sv",
    "rtl/fpk_top.sv"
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
      "tb/fpk_tb_pkg.sv",
      "tb/fpk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 23,
    "plusargs": [
      "+test=workload",
      "+test=same_location",
      "+test=age_wrap",
      "+test=ready_stalls",
      "+test=table_full",
      "+test=uneven_kills",
      "+test=kill_vs_verdict",
      "+test=reset",
      "+test=kill_credits",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpk_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fpk_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fpk_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
