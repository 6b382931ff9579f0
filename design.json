{
  "top": "trg_top",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_neighbor_pkg.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_sector_in.sv",
    "rtl/trg_window.sv",
    "rtl/trg_mirror.sv",
    "rtl/trg_neighbor.sv",
    "rtl/trg_classify.sv",
    "rtl/trg_sector.sv",
    "rtl/trg_link_in.sv",
    "rtl/trg_map_ram.sv",
    "rtl/trg_map.sv",
    "rtl/trg_router.sv",
    "rtl/trg_decide.sv",
    "rtl/trg_hist_ram.sv",
    "rtl/trg_history.sv",
    "rtl/trg_ahb.sv",
    "rtl/trg_cfg_bridge.sv",
    "rtl/trg_cfg.sv",
    "rtl/trg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trig_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "trig_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_tb_pkg.sv",
      "tb/trg_ahb_manager.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=ties",
      "+test=faces",
      "+test=thresholds",
      "+test=review",
      "+test=patches",
      "+test=ahb",
      "+test=history",
      "+test=rearm",
      "+test=resets",
      "+test=crossings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "trg_sector"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trg_top/config.mk",
    "sdc": [
      "constraints/trg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_clocks",
    "claimed": 17
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
