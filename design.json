{
  "top": "accel_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/sum/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "accel_top_tb", "files": ["tb/accel_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=ahb", "+test=cand_backpressure", "+test=ts_gaps",
                         "+test=one_bank", "+test=resets", "+test=thresh_zero", "+test=accel_limits",
                         "+test=settings_updates", "+test=twiddle_guard", "+test=cand_ready",
                         "+test=cand_stall"]},
  "spec": "doc/specification.rst",
  "model": "model/acs_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "accel_lane", "accel_sum"],
  "platform": "asap7",
  "flow": {"sdc": ["constraints/accel_top.func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
