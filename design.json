{
  "top": "aberration_corrector",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/input_stage.sv",
    "rtl/segment_bank.sv",
    "rtl/beamsum_store.sv",
    "rtl/beam_reformer.sv",
    "rtl/lag_mac.sv",
    "rtl/correlator_lane.sv",
    "rtl/peak_interpolator.sv",
    "rtl/profile_unit.sv",
    "rtl/sequencer.sv",
    "rtl/result_output.sv",
    "rtl/apb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/aberration_corrector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "aberration_corrector_tb",
    "files": ["tb/aberration_corrector_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=stalls +seed=1 +period_ns=8.0",
      "+test=config +period_ns=8.0",
      "+test=reset_core +period_ns=8.0",
      "+test=reset_apb +period_ns=8.0",
      "+test=reset_both +seed=1 +period_ns=8.0",
      "+test=framing +period_ns=8.0",
      "+test=fractional +period_ns=8.0",
      "+test=edges +period_ns=8.0",
      "+test=signs +period_ns=8.0",
      "+test=extremes +period_ns=8.0",
      "+test=backpressure +period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aberration_corrector_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
