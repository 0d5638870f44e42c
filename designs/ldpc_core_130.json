{
  "top": "ldpc_core",
  "files": ["rtl/common/*.sv", "rtl/core/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.692, "target_ns": 7.692}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ldpc_core_tb",
    "files": ["tb/sram_faults.sv", "tb/ldpc_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=iters", "+test=snr", "+test=limit", "+test=reset", "+test=bist", "+test=bist_faults", "+test=edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
             "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ldpc_core/config.mk", "sdc": ["sdc/ldpc_core.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
