{
  "top": "pager_chip",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "adc_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {"top": "pager_chip_tb", "files": [], "inc": [], "data": ["tests/cases/top"], "seconds": 40,
            "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/pager_model/chip.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
             "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk",
           "sdc": ["constraints/pager_chip.func.sdc"]},
  "goal": {"figure": "bench_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
