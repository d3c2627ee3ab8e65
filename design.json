{
  "top": "tce_top",
  "files": [
    "rtl/lib/tce_clkgate.sv",
    "rtl/lib/tce_iso_and.sv",
    "rtl/lib/tce_iso_or.sv",
    "rtl/lib/tce_ram_128x64.sv",
    "rtl/lib/tce_ram_64x64.sv",
    "rtl/lib/tce_sync.sv",
    "rtl/part/tce_expand.sv",
    "rtl/part/tce_mbist.sv",
    "rtl/part/tce_meta.sv",
    "rtl/part/tce_rob_slice.sv",
    "rtl/part/tce_stage.sv",
    "rtl/part/tce_swz.sv",
    "rtl/part/tce_part.sv",
    "rtl/top/tce_ahb.sv",
    "rtl/top/tce_bar.sv",
    "rtl/top/tce_iso.sv",
    "rtl/top/tce_pass.sv",
    "rtl/top/tce_pwr.sv",
    "rtl/top/tce_regs.sv",
    "rtl/top/tce_req.sv",
    "rtl/top/tce_rob_ctl.sv",
    "rtl/top/tce_trk.sv",
    "rtl/top/tce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "rtl/models/fakeregfile_fault_pkg.sv",
      "tb/tce_tb_pkg.sv",
      "tb/tce_tb.sv"
    ],
    "inc": ["tb"],
    "data": [
      "tests/cases/golden_desc.hex",
      "tests/cases/golden_beats.hex",
      "tests/cases/golden_bar.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=golden",
      "+test=modes",
      "+test=stalls",
      "+test=errors",
      "+test=barriers",
      "+test=registers",
      "+test=power",
      "+test=resets",
      "+test=crossing",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tce_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "tce_part"],
  "platform": "asap7",
  "flow": {"config": "flow/tce_top/config.mk", "sdc": ["constraints/tce_top.sdc"]},
  "goal": {"figure": "bench_read_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
