{
  "top": "cva",
  "files": [
    "rtl/cva_sram_256x128.sv",
    "rtl/cva_sram_256x64.sv",
    "rtl/cva_sram_256x32.sv",
    "rtl/cva_sram_128x64.sv",
    "rtl/cva_sram_64x64_2clk.sv",
    "rtl/cva_clock_gate.sv",
    "rtl/cva_reset_sync.sv",
    "rtl/cva_cfg.sv",
    "rtl/cva_stream_in.sv",
    "rtl/cva_project.sv",
    "rtl/cva_feat_rx.sv",
    "rtl/cva_bilinear.sv",
    "rtl/cva_mac_lane.sv",
    "rtl/cva_score_tree.sv",
    "rtl/cva_softmax.sv",
    "rtl/cva_normalize.sv",
    "rtl/cva_stream_out.sv",
    "rtl/cva_sequencer.sv",
    "rtl/cva.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cva_tb",
    "files": ["tb/cva_model_pkg.sv", "tb/cva_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=stalls +seed=3", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cva_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cva_func.sdc"]},
  "goal": {"figure": "head_cycles_at_32_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
