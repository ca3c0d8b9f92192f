{
  "top": "ttb_pair",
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
    "rtl/ttb_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_em_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane_had_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "lane_em_rst_n", "active": "low", "sync": false},
    {"port": "lane_had_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ttb_tb",
    "files": [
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
      "rtl/ttb_top.sv",
      "model/ttb_model_pkg.sv",
      "tb/ttb_bench_pkg.sv",
      "tb/lane_source.sv",
      "tb/ttb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_pair0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ttb_pair/config.mk", "sdc": ["constraints/ttb_pair_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
