{
  "top": "rx_core",
  "files": ["rtl/lib/bank_ram.sv", "rtl/lib/clock_gate.sv", "rtl/rx/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.3, "target_ns": 7.3}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_sindhu_tdoa",
    "files": ["rtl/lib/clock_mux.sv", "rtl/lib/reset_sync.sv", "rtl/lib/sync_bit.sv", "rtl/lib/sync_bus.sv", "rtl/lib/report_ram.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_rx_core",
    "plusargs": ["+test=workload", "+test=align", "+test=long", "+test=window", "+test=spi", "+test=rxreset",
                 "+test=chipreset", "+test=csabort", "+test=queuefull", "+test=nosfd", "+test=timelost",
                 "+test=sfdalign"]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/rx_core/func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
