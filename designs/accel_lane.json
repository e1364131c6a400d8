{
  "top": "accel_lane",
  "files": ["rtl/common/sram_1p_256x64.sv", "rtl/common/clock_gate.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "accel_lane_tb", "files": ["tb/accel_lane_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "plusargs": ["+test=steady", "+test=stress",
                                         "+test=backpressure", "+test=reset"]},
  "spec": "doc/specification.rst",
  "model": "model/acs_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"sdc": ["constraints/accel_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
