{
  "top": "sindhu_tdoa",
  "files": ["rtl/lib/*.sv", "rtl/rx/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "adc_clk", "period_ns": 10.016, "target_ns": 10.016},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tb_sindhu_tdoa",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=align", "+test=long", "+test=window", "+test=spi", "+test=rxreset",
                 "+test=chipreset", "+test=csabort", "+test=queuefull", "+test=nosfd", "+test=timelost",
                 "+test=sfdalign"]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "rx_core"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/sindhu_tdoa/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
