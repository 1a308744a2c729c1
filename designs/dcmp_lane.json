{
  "top": "dcmp_lane",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_sram_256x128.sv",
    "rtl/dcmp_lane_fifo.sv",
    "rtl/dcmp_lane_stage.sv",
    "rtl/dcmp_lane_readahead.sv",
    "rtl/dcmp_lane_parse.sv",
    "rtl/dcmp_lane_classify.sv",
    "rtl/dcmp_lane_source.sv",
    "rtl/dcmp_lane_copy.sv",
    "rtl/dcmp_lane_place.sv",
    "rtl/dcmp_lane_table.sv",
    "rtl/dcmp_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "rtl/dcmp_sync.sv",
      "rtl/dcmp_reset_sync.sv",
      "rtl/dcmp_ring.sv",
      "rtl/dcmp_dispatch.sv",
      "rtl/dcmp_spine_skid.sv",
      "rtl/dcmp_spine_pipe.sv",
      "rtl/dcmp_spine_stg.sv",
      "rtl/dcmp_resolve.sv",
      "rtl/dcmp_merge.sv",
      "rtl/dcmp_top.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=review",
      "+test=continuation",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=eight_streams",
      "+test=resolver",
      "+test=review2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/dcmp_lane/config.mk", "sdc": ["constraints/dcmp_lane/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
