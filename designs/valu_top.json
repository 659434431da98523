{
  "top": "valu_top",
  "files": [
    "rtl/valu_pkg.sv",
    "rtl/common/valu_clock_gate.sv",
    "rtl/common/valu_reset_sync.sv",
    "rtl/common/valu_sync.sv",
    "rtl/lane/lane_array.sv",
    "rtl/lane/lane_array_carry.sv",
    "rtl/lane/lane_array_mul16.sv",
    "rtl/lane/lane_array_tree.sv",
    "rtl/lane/lane_cell.sv",
    "rtl/lane/lane_fp32_align.sv",
    "rtl/lane/lane_fp32_normalize.sv",
    "rtl/lane/lane_fp32_round.sv",
    "rtl/lane/lane_fp32_unpack.sv",
    "rtl/lane/lane_issue.sv",
    "rtl/lane/lane_port.sv",
    "rtl/lane/lane_reduce.sv",
    "rtl/lane/lane_regfile.sv",
    "rtl/lane/lane_rf_ram.sv",
    "rtl/lane/lane_writeback.sv",
    "rtl/lane/valu_lane.sv",
    "rtl/top/valu_buffer_ram.sv",
    "rtl/top/valu_completion.sv",
    "rtl/top/valu_dispatch.sv",
    "rtl/top/valu_load_buffer.sv",
    "rtl/top/valu_reduce.sv",
    "rtl/top/valu_scoreboard.sv",
    "rtl/top/valu_sequencer.sv",
    "rtl/top/valu_store_buffer.sv",
    "rtl/top/valu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valu_top_tb",
    "files": [
      "tb/valu_model_pkg.sv",
      "tb/valu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=latency",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=powerup",
      "+test=buffers",
      "+test=red_stall",
      "+test=reservations"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/valu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "valu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/valu_top.sdc"
    ]
  },
  "goal": {
    "figure": "int8_macs_per_array_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of A Reconfigurable Floating-Point Unit"
    ]
  }
}
