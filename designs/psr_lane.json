{
  "top": "psr_lane",
  "files": [
    "rtl/common/psr_pkg.sv",
    "rtl/common/psr_clock_gate.sv",
    "rtl/common/psr_sram_256x16.sv",
    "rtl/common/psr_sram_512x64.sv",
    "rtl/common/psr_sync2.sv",
    "rtl/lane/psr_lane.sv",
    "rtl/lane/psr_lane_automaton.sv",
    "rtl/lane/psr_lane_back.sv",
    "rtl/lane/psr_lane_back_decide.sv",
    "rtl/lane/psr_lane_back_events.sv",
    "rtl/lane/psr_lane_back_line.sv",
    "rtl/lane/psr_lane_back_output.sv",
    "rtl/lane/psr_lane_back_packets.sv",
    "rtl/lane/psr_lane_back_record.sv",
    "rtl/lane/psr_lane_back_ring.sv",
    "rtl/lane/psr_lane_back_select.sv",
    "rtl/lane/psr_lane_back_spans.sv",
    "rtl/lane/psr_lane_classmap.sv",
    "rtl/lane/psr_lane_feed.sv",
    "rtl/lane/psr_lane_feed_context.sv",
    "rtl/lane/psr_lane_feedthrough.sv",
    "rtl/lane/psr_lane_registers.sv",
    "rtl/lane/psr_lane_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psr_top_tb",
    "files": [
      "rtl/top/psr_top.sv",
      "rtl/top/psr_top_collector.sv",
      "rtl/top/psr_top_control_core.sv",
      "rtl/top/psr_top_control_mgmt.sv",
      "rtl/top/psr_top_credit.sv",
      "rtl/top/psr_top_feed.sv",
      "rtl/top/psr_top_ingress.sv",
      "rtl/top/psr_top_lane_buffer.sv",
      "rtl/top/psr_top_request_fifo.sv",
      "rtl/top/psr_top_reset.sv",
      "rtl/top/psr_top_session.sv",
      "rtl/top/psr_top_store.sv",
      "tb/psr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=11",
      "+test=backpressure +seed=12",
      "+test=tables +seed=13",
      "+test=overlap +seed=14",
      "+test=repeat +seed=15",
      "+test=hostnames +seed=16",
      "+test=short +seed=17",
      "+test=errors +seed=18",
      "+test=stop +seed=19",
      "+test=resets +seed=20 +verilator+rand+reset+2 +verilator+seed+20",
      "+test=backlog +seed=21"
    ],
    "instance": "dut.u_lane1"
  },
  "spec": "doc/plan.rst",
  "model": "model/psr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/psr_lane/setup.tcl",
    "sdc": [
      "constraints/psr_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
