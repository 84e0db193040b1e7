{
  "top": "mhd",
  "files": [
    "rtl/mhd_clock_gate.sv",
    "rtl/mhd_sync.sv",
    "rtl/mhd_reset_sync.sv",
    "rtl/mhd_sram_256x16.sv",
    "rtl/mhd_sram_256x64.sv",
    "rtl/mhd_derotator.sv",
    "rtl/mhd_branch_metric.sv",
    "rtl/mhd_acs.sv",
    "rtl/mhd_metric_store.sv",
    "rtl/mhd_llr.sv",
    "rtl/mhd_bin.sv",
    "rtl/mhd_sample_buffer.sv",
    "rtl/mhd_sequencer.sv",
    "rtl/mhd_merge.sv",
    "rtl/mhd_output.sv",
    "rtl/mhd_regs.sv",
    "rtl/mhd_bist.sv",
    "rtl/mhd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mhd_tb",
    "files": ["tb/mhd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=lengths +seed=2",
      "+test=penalty +seed=3",
      "+test=wrap +seed=4",
      "+test=short +seed=5",
      "+test=stop +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=apb +seed=9",
      "+test=bist +seed=10",
      "+test=malformed +seed=11",
      "+test=scale +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mhd_model.py",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mhd_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
