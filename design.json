{
  "top": "jaipur_sfg",
  "files": [
    "rtl/sfg_pkg.sv",
    "rtl/sfg_sync.sv",
    "rtl/sfg_reset_sync.sv",
    "rtl/sfg_clock_gate.sv",
    "rtl/sfg_sram.sv",
    "rtl/sfg_tee_table.sv",
    "rtl/sfg_error_log.sv",
    "rtl/sfg_ring.sv",
    "rtl/sfg_intake.sv",
    "rtl/sfg_tracker.sv",
    "rtl/sfg_bank.sv",
    "rtl/sfg_response_arbiter.sv",
    "rtl/sfg_command_arbiter.sv",
    "rtl/sfg_walker.sv",
    "rtl/jaipur_sfg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jaipur_sfg_tb",
    "files": ["tb/sfg_ring_master.sv", "tb/sfg_dcoh_model.sv", "tb/jaipur_sfg_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=spread", "+test=workload", "+test=ownership", "+test=snoop", "+test=evict",
                 "+test=walk", "+test=ring", "+test=reset", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3",
                 "+test=review"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfg_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jaipur_sfg_func.sdc"]},
  "goal": {"figure": "bench_alloc30_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
