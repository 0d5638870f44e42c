{
  "top": "ldpc_top",
  "files": ["rtl/common/*.sv", "rtl/core/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
             {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
             {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false},
                  {"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ldpc_top_tb",
    "files": ["tb/sram_faults.sv", "tb/ldpc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=order", "+test=backpressure", "+test=reset_clk", "+test=reset_ring", "+test=reset_tap", "+test=registers", "+test=tap", "+test=bist", "+test=bist_traffic", "+test=limit", "+test=framing"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
             "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "ldpc_core"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ldpc_top/config.mk", "sdc": ["sdc/ldpc_top.sdc"]},
  "goal": {"figure": "bench_coded_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
