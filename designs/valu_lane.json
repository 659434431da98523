{
  "top": "valu_lane",
  "files": [
    "rtl/valu_pkg.sv",
    "rtl/common/valu_clock_gate.sv",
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
    "rtl/lane/valu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "valu_lane_tb",
    "files": [
      "tb/valu_model_pkg.sv",
      "tb/valu_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=chain",
      "+test=pairs",
      "+test=saturate",
      "+test=hazards",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/valu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/valu_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of A Reconfigurable Floating-Point Unit"
    ]
  }
}
