{
  "top": "dorsten_acq",
  "files": [
    "rtl/dorsten_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/snapshot_ram.sv",
    "rtl/lms_gradient.sv",
    "rtl/lms_update.sv",
    "rtl/lms.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_bridge.sv",
    "rtl/capture.sv",
    "rtl/fir.sv",
    "rtl/coef_ram.sv",
    "rtl/coef_store.sv",
    "rtl/trigger_record.sv",
    "rtl/trigger.sv",
    "rtl/phase_table.sv",
    "rtl/resampler.sv",
    "rtl/acq_output.sv",
    "rtl/dorsten_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "smp_clk",  "period_ns": 0.8,  "target_ns": 0.8},
    {"port": "tb_clk",   "period_ns": 3.2,  "target_ns": 3.2},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "smp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tb_rst_n",   "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dorsten_acq_tb",
    "files": ["model/dorsten_model_pkg.sv", "tb/dorsten_acq_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=triggers", "+test=gaps", "+test=lms", "+test=ring",
                 "+test=resets", "+test=lms_skew", "+test=triggers +seed=2", "+test=gaps +seed=3",
                 "+test=resets +seed=4", "+test=lms_tones +seed=5", "+test=reset_matrix +seed=6"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
