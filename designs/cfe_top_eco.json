{
  "top": "cfe_top",
  "files": [
    "build/eco/patched/src/rtl/cfe_pkg.sv",
    "build/eco/patched/src/rtl/cfe_gf_pkg.sv",
    "build/eco/patched/src/rtl/cfe_sync.sv",
    "build/eco/patched/src/rtl/cfe_reset_sync.sv",
    "build/eco/patched/src/rtl/cfe_clock_gate.sv",
    "build/eco/patched/src/rtl/cfe_clock_mux.sv",
    "build/eco/patched/src/rtl/cfe_clock_tap.sv",
    "build/eco/patched/src/rtl/cfe_reset_window.sv",
    "build/eco/patched/src/rtl/cfe_elastic_buffer.sv",
    "build/eco/patched/src/rtl/cfe_lane_capture.sv",
    "build/eco/patched/src/rtl/cfe_descrambler.sv",
    "build/eco/patched/src/rtl/cfe_os_finder.sv",
    "build/eco/patched/src/rtl/cfe_deskew_fifo.sv",
    "build/eco/patched/src/rtl/cfe_fec_share.sv",
    "build/eco/patched/src/rtl/cfe_lane.sv",
    "build/eco/patched/src/rtl/cfe_part.sv",
    "build/eco/patched/src/rtl/cfe_link_follower.sv",
    "build/eco/patched/src/rtl/cfe_deskew_control.sv",
    "build/eco/patched/src/rtl/cfe_crossbar.sv",
    "build/eco/patched/src/rtl/cfe_fec_combine.sv",
    "build/eco/patched/src/rtl/cfe_fec_locate.sv",
    "build/eco/patched/src/rtl/cfe_fec_correct.sv",
    "build/eco/patched/src/rtl/cfe_datapath.sv",
    "build/eco/patched/src/rtl/cfe_tlp_boundary.sv",
    "build/eco/patched/src/rtl/cfe_header_match.sv",
    "build/eco/patched/src/rtl/cfe_trigger_seq.sv",
    "build/eco/patched/src/rtl/cfe_trace_bank.sv",
    "build/eco/patched/src/rtl/cfe_compressor.sv",
    "build/eco/patched/src/rtl/cfe_drain.sv",
    "build/eco/patched/src/rtl/cfe_export_slice.sv",
    "build/eco/patched/src/rtl/cfe_ahb_slave.sv",
    "build/eco/patched/src/rtl/cfe_reg_block.sv",
    "build/eco/patched/src/rtl/cfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "lane0_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane1_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane2_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane3_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane4_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane5_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane6_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane7_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane8_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane9_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane10_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane11_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane12_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane13_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane14_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "lane15_clk", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "lane4_rst_n", "active": "low", "sync": false},
    {"port": "lane5_rst_n", "active": "low", "sync": false},
    {"port": "lane6_rst_n", "active": "low", "sync": false},
    {"port": "lane7_rst_n", "active": "low", "sync": false},
    {"port": "lane8_rst_n", "active": "low", "sync": false},
    {"port": "lane9_rst_n", "active": "low", "sync": false},
    {"port": "lane10_rst_n", "active": "low", "sync": false},
    {"port": "lane11_rst_n", "active": "low", "sync": false},
    {"port": "lane12_rst_n", "active": "low", "sync": false},
    {"port": "lane13_rst_n", "active": "low", "sync": false},
    {"port": "lane14_rst_n", "active": "low", "sync": false},
    {"port": "lane15_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "build/eco/patched/src/tb/cfe_tb_lane.sv",
      "build/eco/patched/src/tb/cfe_tb_ahb.sv",
      "build/eco/patched/src/tb/cfe_tb_export.sv",
      "build/eco/patched/src/tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/cases",
      "+test=width +cases=build/eco/cases",
      "+test=l0p +cases=build/eco/cases",
      "+test=clocks +cases=build/eco/cases",
      "+test=fec +cases=build/eco/cases",
      "+test=tlp +cases=build/eco/cases",
      "+test=mark +cases=build/eco/cases",
      "+test=lane_reset +cases=build/eco/cases",
      "+test=core_reset +cases=build/eco/cases",
      "+test=hclk_reset +cases=build/eco/cases",
      "+test=ring +cases=build/eco/cases",
      "+test=overflow +cases=build/eco/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__main__.py",
  "macros": ["fakeregfile_128x64", "cfe_part"],
  "platform": "asap7",
  "flow": {"config": "flow/cfe_top/config.mk", "sdc": ["constraints/cfe_top.func.sdc"]},
  "goal": {"figure": "bench_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
