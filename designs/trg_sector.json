{
  "top": "trg_sector",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_neighbor_pkg.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_sector_in.sv",
    "rtl/trg_window.sv",
    "rtl/trg_mirror.sv",
    "rtl/trg_neighbor.sv",
    "rtl/trg_classify.sv",
    "rtl/trg_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trig_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "trig_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trg_tb",
    "files": [
      "rtl/trg_sync.sv",
      "rtl/trg_reset_sync.sv",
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
      "rtl/trg_top.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_sector0"
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trg_sector/config.mk",
    "sdc": [
      "constraints/trg_sector_func.sdc"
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
