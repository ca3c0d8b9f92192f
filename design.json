{
  "top": "ttb_top",
  "files": [
    "rtl/ttb_pair_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_receiver.sv",
    "rtl/elastic_buffer.sv",
    "rtl/lane_deskew.sv",
    "rtl/calibration.sv",
    "rtl/tower_sum.sv",
    "rtl/pair_config.sv",
    "rtl/ttb_pair.sv",
    "rtl/pair_link.sv",
    "rtl/lookup_port.sv",
    "rtl/bank_port.sv",
    "rtl/deskew_control.sv",
    "rtl/status_gather.sv",
    "rtl/latency_monitor.sv",
    "rtl/corner_turn.sv",
    "rtl/crossbar.sv",
    "rtl/output_framer.sv",
    "rtl/config_ring.sv",
    "rtl/config_bridge.sv",
    "rtl/ttb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_em0_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had0_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em1_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had1_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em2_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had2_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em3_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had3_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em4_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had4_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em5_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had5_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em6_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had6_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_em7_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had7_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_em0_rst_n", "active": "low", "sync": false},
    {"port": "lane_had0_rst_n", "active": "low", "sync": false},
    {"port": "lane_em1_rst_n", "active": "low", "sync": false},
    {"port": "lane_had1_rst_n", "active": "low", "sync": false},
    {"port": "lane_em2_rst_n", "active": "low", "sync": false},
    {"port": "lane_had2_rst_n", "active": "low", "sync": false},
    {"port": "lane_em3_rst_n", "active": "low", "sync": false},
    {"port": "lane_had3_rst_n", "active": "low", "sync": false},
    {"port": "lane_em4_rst_n", "active": "low", "sync": false},
    {"port": "lane_had4_rst_n", "active": "low", "sync": false},
    {"port": "lane_em5_rst_n", "active": "low", "sync": false},
    {"port": "lane_had5_rst_n", "active": "low", "sync": false},
    {"port": "lane_em6_rst_n", "active": "low", "sync": false},
    {"port": "lane_had6_rst_n", "active": "low", "sync": false},
    {"port": "lane_em7_rst_n", "active": "low", "sync": false},
    {"port": "lane_had7_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ttb_tb",
    "files": [
      "model/ttb_model_pkg.sv",
      "tb/ttb_bench_pkg.sv",
      "tb/lane_source.sv",
      "tb/ttb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=handoff",
      "+test=phase",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=config",
      "+test=calibration",
      "+test=crc_every_crossing",
      "+test=page_phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ttb_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "ttb_pair"],
  "platform": "asap7",
  "flow": {"config": "flow/ttb_top/config.mk", "sdc": ["constraints/ttb_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
