{
  "top": "hpp",
  "files": [
    "rtl/hpp_pkg.sv",
    "rtl/hpp_sram_256x128.sv",
    "rtl/hpp_sram_rf128x64.sv",
    "rtl/hpp_sram_64x256.sv",
    "rtl/hpp_clock_gate.sv",
    "rtl/hpp_sync.sv",
    "rtl/hpp_reset_sync.sv",
    "rtl/hpp_rd_lane.sv",
    "rtl/hpp_wr_lane.sv",
    "rtl/hpp_ahb.sv",
    "rtl/hpp_regs.sv",
    "rtl/hpp_sketch_hash.sv",
    "rtl/hpp_sketch.sv",
    "rtl/hpp_hotlist.sv",
    "rtl/hpp_host_if.sv",
    "rtl/hpp_lookup.sv",
    "rtl/hpp_migrate.sv",
    "rtl/hpp_cmd.sv",
    "rtl/hpp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "rck0", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "rck1", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "hpp_tb",
    "files": [
      "tb/hpp_tb_pkg.sv",
      "tb/hpp_ref_model.sv",
      "tb/hpp_sched_model.sv",
      "tb/hpp_ahb_master.sv",
      "tb/hpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=copy_window",
      "+test=same_set,hits_hold,copy_hold",
      "+test=dir_row",
      "+test=victim_race,victim_write,late_mark",
      "+test=lanes",
      "+test=flush,flush_hold,flush_stall",
      "+test=core_reset,ahb_reset",
      "+test=resets +seed=2",
      "+test=sketch",
      "+test=pm1,pm2,pm3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hpp_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hpp_func.sdc"]},
  "goal": {"figure": "bench_host_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
