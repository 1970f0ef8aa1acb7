{
  "top": "ctf",
  "files": [
    "rtl/ctf_pkg.sv",
    "rtl/ctf_sync.sv",
    "rtl/ctf_sync_bus.sv",
    "rtl/ctf_reset_sync.sv",
    "rtl/ctf_clock_gate.sv",
    "rtl/ctf_clock_mux.sv",
    "rtl/ctf_sram.sv",
    "rtl/ctf_clock_ctrl.sv",
    "rtl/ctf_ingest.sv",
    "rtl/ctf_afifo.sv",
    "rtl/ctf_link_watch.sv",
    "rtl/ctf_feed.sv",
    "rtl/ctf_divider.sv",
    "rtl/ctf_row_history.sv",
    "rtl/ctf_row_peak.sv",
    "rtl/ctf_row_moments.sv",
    "rtl/ctf_row_engine.sv",
    "rtl/ctf_bank.sv",
    "rtl/ctf_link_stage.sv",
    "rtl/ctf_config.sv",
    "rtl/ctf_tracklet_writer.sv",
    "rtl/ctf_tracklet_buffer.sv",
    "rtl/ctf_passthrough.sv",
    "rtl/ctf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.98, "target_ns": 9.98},
    {"port": "clk_fe0", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_fe1", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_mrg", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe0_n", "active": "low", "sync": false},
    {"port": "rst_fe1_n", "active": "low", "sync": false},
    {"port": "rst_mrg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ctf_tb",
    "files": ["model/ctf_model.sv", "tb/ctf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=stop_restart",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_stopped",
      "+test=link_loss",
      "+test=config",
      "+test=asym",
      "+test=overflow",
      "+test=stop_all",
      "+test=core_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctf_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/ctf_func.sdc"]},
  "goal": {"figure": "bench_bin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Efficient Nested Loop Pipelining in High Level Synthesis using Polyhedral Bubble Insertion (Morvan, Derrien, Quinton, FPT 2011)"]}
}
