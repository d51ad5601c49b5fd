{
  "top": "iex",
  "files": [
    "rtl/iex_pkg.sv",
    "rtl/iex_clock_gate.sv",
    "rtl/iex_synchronizer.sv",
    "rtl/iex_payload_ram.sv",
    "rtl/iex_carry_save_adder.sv",
    "rtl/iex_compressor.sv",
    "rtl/iex_bypass.sv",
    "rtl/iex_shifter.sv",
    "rtl/iex_execute.sv",
    "rtl/iex_lane.sv",
    "rtl/iex_payload.sv",
    "rtl/iex_regfile.sv",
    "rtl/iex_load.sv",
    "rtl/iex_counters.sv",
    "rtl/iex_apb.sv",
    "rtl/iex.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "iex_tb",
    "files": ["model/iex_model.sv", "tb/iex_tb_pkg.sv", "tb/iex_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random", "+test=random +seed=7", "+test=core_reset", "+test=apb_reset",
                 "+test=counters", "+test=collisions", "+test=lane_enable", "+test=zero_operand", "+test=power_up",
                 "+test=handshake_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/iex_model.sv",
  "macros": [{"name": "fakeregfile_32x46", "model": ["model/macros/fakeregfile_32x46.sv"]}],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iex_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
