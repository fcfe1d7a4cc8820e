{
  "top": "ancona_lsq",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sram_2p_32x46.sv",
    "rtl/lsq_sram_1p_256x64.sv",
    "rtl/lsq_output_buffer.sv",
    "rtl/lsq_store_data.sv",
    "rtl/lsq_load_search.sv",
    "rtl/lsq_forward_result.sv",
    "rtl/lsq_store_queue.sv",
    "rtl/lsq_load_queue.sv",
    "rtl/lsq_violation_check.sv",
    "rtl/lsq_drain.sv",
    "rtl/lsq_dispatch.sv",
    "rtl/lsq_retire.sv",
    "rtl/lsq_store_set.sv",
    "rtl/lsq_config.sv",
    "rtl/ancona_lsq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ancona_lsq_tb",
    "files": [
      "tb/lsq_tb_pkg.sv",
      "tb/lsq_axi_pkg.sv",
      "tb/lsq_core_pkg.sv",
      "tb/lsq_scoreboard_pkg.sv",
      "tb/lsq_player_pkg.sv",
      "tb/ancona_lsq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=forward",
      "+test=violation",
      "+test=predictor",
      "+test=squash",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=axi",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=predictor +case=tests/cases/train_disable.hex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsq_ref.py",
  "macros": ["fakeregfile_32x46", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ancona_lsq_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
