{
  "top": "e5acq",
  "files": [
    "build/eco1/src/rtl/acq_pkg.sv",
    "build/eco1/src/rtl/acq_icg.sv",
    "build/eco1/src/rtl/acq_sync.sv",
    "build/eco1/src/rtl/acq_rst_sync.sv",
    "build/eco1/src/rtl/acq_ram.sv",
    "build/eco1/src/rtl/acq_apb_if.sv",
    "build/eco1/src/rtl/acq_regs.sv",
    "build/eco1/src/rtl/acq_sign_seq.sv",
    "build/eco1/src/rtl/acq_wipe.sv",
    "build/eco1/src/rtl/acq_coh.sv",
    "build/eco1/src/rtl/acq_diff.sv",
    "build/eco1/src/rtl/acq_peak_lane.sv",
    "build/eco1/src/rtl/acq_lane.sv",
    "build/eco1/src/rtl/acq_merge.sv",
    "build/eco1/src/rtl/e5acq.sv"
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
    "files": ["models/fakeregfile_128x64.sv", "build/eco1/src/tb/acq_test_codes_pkg.sv", "build/eco1/src/tb/acq_model_pkg.sv",
              "build/eco1/src/tb/e5acq_tb.sv"],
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
  "model": "build/eco1/src/tb/acq_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/e5acq/setup.tcl", "sdc": ["constraints/e5acq_func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Galileo E5 Signal Acquisition using Intermediate Coherent Integration Time"]}
}
