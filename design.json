{
  "top": "wgc",
  "files": [
    "rtl/wgc_pkg.sv",
    "rtl/wgc_trig_pkg.sv",
    "rtl/wgc_reset_sync.sv",
    "rtl/wgc_clock_gate.sv",
    "rtl/wgc_clocks.sv",
    "rtl/wgc_slot_ram_4096.sv",
    "rtl/wgc_slot_ram_8192.sv",
    "rtl/wgc_occupancy_ram_4096.sv",
    "rtl/wgc_occupancy_ram_8192.sv",
    "rtl/wgc_regs.sv",
    "rtl/wgc_fitter.sv",
    "rtl/wgc_bucket_writer.sv",
    "rtl/wgc_query.sv",
    "rtl/wgc_lane.sv",
    "rtl/wgc_reporter.sv",
    "rtl/wgc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false},
    {"port": "rst_por_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wgc_tb",
    "files": ["tb/wgc_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.rules",
      "tests/cases/workload.pts",
      "tests/cases/workload.rpt",
      "tests/cases/workload.cnt",
      "tests/cases/crowded.rules",
      "tests/cases/crowded.pts",
      "tests/cases/crowded.rpt",
      "tests/cases/crowded.cnt",
      "tests/cases/random.rules",
      "tests/cases/random.pts",
      "tests/cases/random.rpt",
      "tests/cases/random.cnt",
      "tests/cases/full.rules",
      "tests/cases/full.pts",
      "tests/cases/full.rpt",
      "tests/cases/full.cnt",
      "tests/cases/band.rules",
      "tests/cases/band.pts",
      "tests/cases/band.rpt",
      "tests/cases/band.cnt",
      "tests/cases/edges.rules",
      "tests/cases/edges.pts",
      "tests/cases/edges.rpt",
      "tests/cases/edges.cnt",
      "tests/cases/restart.rules",
      "tests/cases/restart.pts",
      "tests/cases/restart.rpt",
      "tests/cases/restart.cnt",
      "tests/cases/unchecked.rules",
      "tests/cases/unchecked.pts",
      "tests/cases/unchecked.rpt",
      "tests/cases/unchecked.cnt",
      "tests/cases/quiet.rules",
      "tests/cases/quiet.pts",
      "tests/cases/quiet.rpt",
      "tests/cases/quiet.cnt",
      "tests/cases/quiet_rule.rules",
      "tests/cases/quiet_rule.pts",
      "tests/cases/quiet_rule.rpt",
      "tests/cases/quiet_rule.cnt",
      "tests/cases/dense.rules",
      "tests/cases/dense.pts",
      "tests/cases/dense.rpt",
      "tests/cases/dense.cnt",
      "tests/cases/sparse.rules",
      "tests/cases/sparse.pts",
      "tests/cases/sparse.rpt",
      "tests/cases/sparse.cnt"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crowded",
      "+test=stress",
      "+test=corner",
      "+test=regs",
      "+test=restart",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=dense +seed=1",
      "+test=dense +seed=2",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wgc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wgc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
