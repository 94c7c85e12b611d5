{
  "top": "e5acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_icg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_rst_sync.sv",
    "rtl/acq_ram.sv",
    "rtl/acq_apb_if.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_sign_seq.sv",
    "rtl/acq_wipe.sv",
    "rtl/acq_coh.sv",
    "rtl/acq_diff.sv",
    "rtl/acq_peak_lane.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_merge.sv",
    "rtl/e5acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "e5acq_tb",
    "files": ["models/fakeregfile_128x64.sv", "tb/acq_test_codes_pkg.sv", "tb/acq_model_pkg.sv",
              "tb/e5acq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=core_reset +seed=3 +pclk_phase=5.55",
      "+test=apb_reset +seed=4 +pclk_phase=7.91",
      "+test=refused +seed=5 +pclk_phase=1.29",
      "+test=ties +seed=6",
      "+test=saturation +seed=7",
      "+test=limits +seed=8",
      "+test=tail +seed=9",
      "+test=ghost +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=readback +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/acq_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/e5acq/setup.tcl", "sdc": ["constraints/e5acq_func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Galileo E5 Signal Acquisition using Intermediate Coherent Integration Time"]}
}
