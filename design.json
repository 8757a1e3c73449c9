{
  "top": "iser_sched",
  "files": [
    "rtl/iser_pkg.sv",
    "rtl/attr_table.sv",
    "rtl/bank_field.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_tile.sv",
    "rtl/buffer_bank.sv",
    "rtl/buffer_check.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatch.sv",
    "rtl/doorbell_intake.sv",
    "rtl/event_cross.sv",
    "rtl/flag_slice.sv",
    "rtl/forward_cam.sv",
    "rtl/iser_sched.sv",
    "rtl/lane_issue.sv",
    "rtl/picker.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_control.sv",
    "rtl/reset_pipe.sv",
    "rtl/response.sv",
    "rtl/ring_access.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/rx_pipe.sv",
    "rtl/send_return.sv",
    "rtl/slot_check.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/state_bank.sv",
    "rtl/sweep_control.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_allocator.sv",
    "rtl/task_engine.sv",
    "rtl/tile_picker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iser_sched_tb",
    "files": [
      "tb/scheduler_model.sv",
      "tb/iser_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=hammer",
      "+test=reuse",
      "+test=reset_core",
      "+test=reset_min",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=window",
      "+test=bank"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/scheduler_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iser_sched_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 7143, Internet Small Computer System Interface (iSCSI) Protocol (Consolidated)",
      "RFC 7145, iSCSI Extensions for the Remote Direct Memory Access (RDMA) Specification",
      "RFC 1982, Serial Number Arithmetic"
    ]
  }
}
