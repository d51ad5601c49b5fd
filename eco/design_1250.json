{
  "top": "iex",
  "files": [
    "build/iex/rev1/src/rtl/iex_pkg.sv",
    "build/iex/rev1/src/rtl/iex_clock_gate.sv",
    "build/iex/rev1/src/rtl/iex_synchronizer.sv",
    "build/iex/rev1/src/rtl/iex_payload_ram.sv",
    "build/iex/rev1/src/rtl/iex_carry_save_adder.sv",
    "build/iex/rev1/src/rtl/iex_compressor.sv",
    "build/iex/rev1/src/rtl/iex_bypass.sv",
    "build/iex/rev1/src/rtl/iex_shifter.sv",
    "build/iex/rev1/src/rtl/iex_execute.sv",
    "build/iex/rev1/src/rtl/iex_lane.sv",
    "build/iex/rev1/src/rtl/iex_payload.sv",
    "build/iex/rev1/src/rtl/iex_regfile.sv",
    "build/iex/rev1/src/rtl/iex_load.sv",
    "build/iex/rev1/src/rtl/iex_counters.sv",
    "build/iex/rev1/src/rtl/iex_apb.sv",
    "build/iex/rev1/src/rtl/iex.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "iex_tb",
    "files": ["build/iex/rev1/src/model/iex_model.sv", "build/iex/rev1/src/tb/iex_tb_pkg.sv",
              "build/iex/rev1/src/tb/iex_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random", "+test=random +seed=7", "+test=core_reset", "+test=apb_reset",
                 "+test=counters", "+test=collisions", "+test=lane_enable", "+test=zero_operand", "+test=power_up",
                 "+test=handshake_reset", "+test=saturation"]
  },
  "spec": "doc/specification.rst",
  "model": "build/iex/rev1/src/model/iex_model.sv",
  "macros": [{"name": "fakeregfile_32x46", "model": ["model/macros/fakeregfile_32x46.sv"]}],
  "platform": "asap7",
  "flow": {"config": "flow/iex_1250.mk", "sdc": ["constraints/iex_1250_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
