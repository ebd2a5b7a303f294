{
  "top": "channel_group",
  "files": [
    "rtl/common/planner_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/gated_register.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/channel_group/channel_group.sv",
    "rtl/channel_group/channel_planner.sv",
    "rtl/channel_group/completion_queue.sv",
    "rtl/channel_group/completion_return.sv",
    "rtl/channel_group/data_register.sv",
    "rtl/channel_group/die_arbiter.sv",
    "rtl/channel_group/lookahead.sv",
    "rtl/channel_group/queue_control.sv",
    "rtl/channel_group/read_output.sv",
    "rtl/channel_group/request_buffer.sv",
    "rtl/channel_group/round_robin.sv"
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
    "top": "read_planner_tb",
    "files": [
      "rtl/read_planner/command_intake.sv",
      "rtl/read_planner/completion_boundary.sv",
      "rtl/read_planner/completion_input.sv",
      "rtl/read_planner/completion_pipeline.sv",
      "rtl/read_planner/die_credits.sv",
      "rtl/read_planner/group_boundary.sv",
      "rtl/read_planner/layout_table.sv",
      "rtl/read_planner/layout_walker.sv",
      "rtl/read_planner/pending_pool.sv",
      "rtl/read_planner/read_planner.sv",
      "rtl/read_planner/release_output.sv",
      "rtl/read_planner/release_round_robin.sv",
      "rtl/read_planner/release_select.sv",
      "rtl/read_planner/store_register.sv",
      "rtl/read_planner/stream_scheduler.sv",
      "rtl/read_planner/tag_release.sv",
      "tb/read_planner_tb_pkg.sv",
      "tb/channel_model.sv",
      "tb/host_driver.sv",
      "tb/scoreboard.sv",
      "tb/read_planner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=layout",
      "+test=malformed",
      "+test=reset +seed=3",
      "+test=saturate",
      "+test=backpressure",
      "+test=drain",
      "+test=fairness",
      "+test=fullrate",
      "+test=groupmix +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/read_planner_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel_group/settings.tcl",
    "sdc": [
      "constraints/channel_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
